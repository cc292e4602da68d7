# ============================================================================
# bce_model.py  Sample-level reference model of Eleuthera-BCE
# ============================================================================

import os
import re


# Sizing and release, taken from the RTL package so that both follow one value
def package_value(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'bce_pkg.sv')
    with open(path) as package:
        found = re.search(r"\b%s\s*=\s*(?:\d+'d)?(\d+)\s*;" % name, package.read())
    if not found:
        raise SystemExit('%s not found in rtl/bce_pkg.sv' % name)
    return int(found.group(1))


# The model follows release 1.1, so a package of another release is refused
# rather than followed.
RELEASE_VERSION = 2
if package_value('BCE_VERSION') != RELEASE_VERSION:
    raise SystemExit('rtl/bce_pkg.sv gives ID version %d, the model is version %d'
                     % (package_value('BCE_VERSION'), RELEASE_VERSION))

NUM_LAGS = package_value('NUM_LAGS')
TRACKS = 12
SLOTS = 32
TEMPLATES = 16
RULES = 16

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

MASK32 = (1 << 32) - 1
MASK39 = (1 << 39) - 1
MASK40 = (1 << 40) - 1

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
ALPHA = 0x014
THR_ON = 0x018
THR_OFF = 0x01C
HANG = 0x020
BURST_MAX = 0x024
CYC_FREQ = 0x028
BW_THRESH = 0x02C
MATCH_THR = 0x030
TS_LO = 0x034
TS_HI = 0x038
BURST_CNT = 0x03C
DROP_CNT = 0x040
BLOCK_CNT = 0x044
IRQ_COALESCE = 0x048
LAG_BASE = 0x080
TRK_BASE = 0x100
RESULT_BASE = 0x1C0
TABLE_BASE = 0x400

IRQ_RECORD = 1
IRQ_DROP = 2
IRQ_BLOCKED = 4
IRQ_LONG = 8

# Plain read-write settings: address, implemented bits, reset value
SETTINGS = {
    ALPHA: (0xF, 4),
    THR_ON: (0xFFFFF, 0x01000),
    THR_OFF: (0xFFFFF, 0x00800),
    HANG: (0xFFFF, 16),
    BURST_MAX: (0xFFFFF, 0xFFFFF),
    CYC_FREQ: (MASK32, 0),
    BW_THRESH: (0xFFFF, 0x0800),
    MATCH_THR: (0xFFF, 256),
    IRQ_ENABLE: (0xF, 0),
}
DETECTOR_SETTINGS = (ALPHA, THR_ON)
BURST_SETTINGS = (THR_OFF, HANG, BURST_MAX, CYC_FREQ, BW_THRESH, MATCH_THR)

# ----------------------------------------------------------------------------
# Timing bounds in clk_core cycles
# ----------------------------------------------------------------------------
# The model works on samples and keeps only bounds on real time. A case that
# needs a value inside one of these margins is rejected rather than guessed.
CLOSE_SETTLE = 64
EVENT_SETTLE = 8
AXI_MAX = 40
SETTING_GAP = 64
SCORE_MIN = 280
SCORE_TRACK = 300
ENABLE_QUIET = 3600
STREAM_MIN = 46
STREAM_START = 44


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16u(value):
    return min(max(value, 0), 0xFFFF)


def sat16s(value):
    return min(max(value, -32768), 32767)


def lg(value):
    # lg(0) is 0 (specification, section 2), as a priority encoder gives.
    # A zero hop only arises when software loads the timestamp back onto
    # a track's start.
    if value < 1:
        return 0
    top = value.bit_length() - 1
    if top == 0:
        return 0
    return top + ((value >> (top - 1)) & 1)


def vector_angle(a, b):
    if a < 0:
        x, y, z = -a, -b, 32768
    else:
        x, y, z = a, b, 0
    x = wrap(x, 18)
    y = wrap(y, 18)
    for k, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + step
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - step
        x = wrap(x, 18)
        y = wrap(y, 18)
        z &= 0xFFFF
    return z


def angle_frequency(z):
    return wrap(z >> 6, 10)


def frequency_bin(f):
    return (f + 512) >> 5


def conjugate_bin(current, previous):
    i, q = current
    pi, pq = previous
    re = i * pi + q * pq
    im = q * pi - i * pq
    return frequency_bin(angle_frequency(vector_angle(re >> 5, im >> 5)))


def rotate(i, q, phase):
    z = wrap(-(phase >> 16), 16)
    x, y = 4 * i, 4 * q
    if z >= 16384:
        x, y = -y, x
        z -= 16384
    elif z < -16384:
        x, y = y, -x
        z += 16384
    x = wrap(x, 14)
    y = wrap(y, 14)
    for k, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - step
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + step
        x = wrap(x, 14)
        y = wrap(y, 14)
        z = wrap(z, 16)
    return x >> 3, y >> 3


def byte_mask(strobes):
    mask = 0
    for byte in range(4):
        if (strobes >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def merge(old, data, strobes):
    mask = byte_mask(strobes)
    return (old & ~mask) | (data & mask)


# ----------------------------------------------------------------------------
# Tracks, results and templates
# ----------------------------------------------------------------------------
class Track:
    def __init__(self):
        self.valid = 0
        self.gen = 0
        self.age = 0
        self.start = 0
        self.hop = 0
        self.hop_valid = 0
        self.freq = 0
        self.bw = 0
        self.duty = 0
        self.dur = 0
        self.count = 0

    def live(self):
        return self.valid and self.age < 2

    def info(self):
        return (self.valid | self.gen << 1 | self.age << 2 | self.hop_valid << 4
                | self.freq << 8 | self.bw << 16 | self.count << 24)

    def features(self):
        hop = min(4095, self.hop >> 12) if self.hop_valid else 0
        return (self.freq, self.bw, self.duty >> 4, hop, self.dur, self.count, 0, 0)


class Result:
    def __init__(self, valid=0, gen=0, tech=0, score=0):
        self.valid = valid
        self.gen = gen
        self.tech = tech
        self.score = score


def rule_word(weight, select, lo, hi):
    return (weight & 0xF) << 28 | (select & 7) << 25 | (lo & 0xFFF) << 12 | (hi & 0xFFF)


def score_features(table, features):
    best_tech, best_score = 0, -1
    for tech in range(TEMPLATES):
        total = 0
        for rule in range(RULES):
            word = table[tech * RULES + rule]
            weight = word >> 28
            select = (word >> 25) & 7
            lo = (word >> 12) & 0xFFF
            hi = word & 0xFFF
            if lo <= features[select] <= hi:
                total += weight
        if total > best_score:
            best_tech, best_score = tech, total
    return best_tech, best_score


# ----------------------------------------------------------------------------
# Read expectations
# ----------------------------------------------------------------------------
class Expect:
    """Expected outcome of one AXI read, masked where timing leaves it open."""

    def __init__(self, addr, value, mask, resp):
        self.addr = addr
        self.value = value & mask
        self.mask = mask
        self.resp = resp
        self.watch = {}
        self.exact = False
        self.source = 'reset'

    def unknown(self, bits, soft=False):
        if self.exact and bits & self.mask and not soft:
            raise ModelError('read of 0x%03x is not settled' % self.addr)
        self.mask &= ~bits
        self.value &= self.mask

    def final(self):
        # A TS_HI read returns the upper bits captured by the last TS_LO
        # read, so it is only as exact as that read.
        if self.source is None or (self.source != 'reset' and self.source.mask != MASK32):
            self.unknown(0xFF)
        return self.value, self.mask, self.resp


class Pending:
    """An access whose landing time is open until its deadline or an A."""

    def __init__(self, deadline, expect=None, guard=None):
        self.deadline = deadline
        self.expect = expect
        self.guard = guard


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    def __init__(self, num_lags=NUM_LAGS):
        if not 3 <= num_lags <= 6:
            raise ModelError('NUM_LAGS must be 3 to 6')
        self.num_lags = num_lags
        self.table = [None] * (TEMPLATES * RULES)
        self.records = []
        self.t_lo = 0
        self.t_hi = 0
        self.line_cycle = 0
        self.pattern = '1'
        self.pattern_log = [(0, '1')]
        self.pending = []
        self.axi_free = 0
        self.axi_since_wait = 0
        self.deferred = None
        self.exact_read = False
        self.axi_reset_end = -1
        self.last_wait = -1
        self._reset_state()

    # ------------------------------------------------------------------------
    # Core reset state
    # ------------------------------------------------------------------------
    def _reset_state(self):
        self.regs = {addr: reset for addr, (bits, reset) in SETTINGS.items()}
        self.det_en = 0
        self.scorer_en = 0
        self.lags = [k + 1 for k in range(self.num_lags)]
        self.irq_status = 0
        self.ts_load = 0
        self.ts_hi_copy = (0, 'reset')
        self.burst_cnt = 0
        self.drop_cnt = 0
        self.block_cnt = 0
        self.level = 1
        self.holdoff = 0

        self.pending_records = 0
        self.first_record = None
        self.timer_live = False
        self.write_flush = None
        self.record_settle = 0
        self.flush_watch = []

        self.ts = 0
        self.n = 0
        self.smooth = 0
        self.previous = (0, 0)
        self.history = [(0, 0)] * 512
        self.open = False
        self.window_end = -1
        self.swallow = 0

        self.tracks = [Track() for t in range(TRACKS)]
        self.replace_index = 0
        self.results = [Result() for t in range(TRACKS)]
        self.result_before = [Result() for t in range(TRACKS)]
        self.result_window = [None] * TRACKS
        self.enable_time = None

        self.store = []
        self.stream_free = 0

        self.last_sample = None
        self.last_open = None
        self.last_close = None
        self.burst_settle = 0
        self.sample_settle = 0
        self.detector_guard = None
        self.ts_load_guard = False
        self.setting_marks = []

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------
    def _advance(self, cycles, slack=0):
        self.t_lo += cycles
        self.t_hi += cycles + slack
        self.pending = [p for p in self.pending if p.deadline >= self.t_lo]
        if slack:
            self._slack(slack)
        if self.pending_records:
            window = self._flush_window()
            if window is not None and self.t_lo >= window[1]:
                self._flush()
        if self.flush_watch:
            self.flush_watch = [w for w in self.flush_watch if w[1] >= self.t_lo]

    def _event(self, kind):
        for pending in self.pending:
            if pending.expect is not None and kind in pending.expect.watch:
                pending.expect.unknown(pending.expect.watch[kind], soft=kind == 'stream')
            if pending.guard is not None and kind in pending.guard:
                raise ModelError('%s at cycle %d lands inside an AXI access'
                                 % (kind, self.t_lo))

    def _queue_access(self):
        start = max(self.t_lo, self.axi_free)
        self.axi_free = start + AXI_MAX
        self.axi_since_wait += 1
        return self.axi_free

    # ------------------------------------------------------------------------
    # Stimulus events
    # ------------------------------------------------------------------------
    def cycle(self, valid, i, q):
        closed = None
        if self.swallow:
            self.swallow -= 1
        elif valid:
            closed = self._sample(i, q)
        self.line_cycle += 1
        self._advance(1)
        return closed

    def idle(self, count):
        self.swallow = max(0, self.swallow - count)
        self.line_cycle += count
        self._advance(count)

    def wait_axi(self):
        if self.deferred is not None:
            raise ModelError('A while a split write is owed its data half')
        slack = AXI_MAX * self.axi_since_wait
        self.axi_since_wait = 0
        self.pending = []
        self.axi_free = self.t_lo
        self.t_hi += slack
        self._slack(slack)

        # A write that flushes has landed once its response is in, and the
        # flush follows one cycle later.
        if self.write_flush is not None:
            self.write_flush = (self.write_flush[0],
                                min(self.write_flush[1], self.t_lo + EVENT_SETTLE))
        self.flush_watch = []
        self.last_wait = self.t_lo
        if self.detector_guard == 'wait':
            self.detector_guard = self.t_lo + SETTING_GAP
        self.ts_load_guard = False
        self.setting_marks = [min(t, self.t_lo + SETTING_GAP) for t in self.setting_marks]

    def ready_pattern(self, pattern):
        if pattern not in ('0', '1', 'r'):
            raise ModelError('bad rec_ready pattern %r' % pattern)
        self._drain()
        self.pattern = pattern
        self.pattern_log.append((self.t_lo, pattern))
        self._event('stream')

    def reset_core(self, cycles):
        if any(p.deadline >= self.t_lo for p in self.pending) and self.deferred is None:
            raise ModelError('core reset with an AXI access in flight')
        deferred = self.deferred or []
        self.deferred = None
        self.pending = []
        self.records.append(('RESET',))
        self._reset_state()
        self.table = [None] * len(self.table)
        self._advance(cycles)
        self.axi_free = self.t_lo
        self.swallow = 2
        results = []
        for kind, args in deferred:
            if kind == 'W':
                results.append(self.axi_write(*args))
            else:
                results.append(self.axi_read(*args))
        return results

    def reset_axi(self, cycles):
        if any(p.deadline >= self.t_lo for p in self.pending):
            raise ModelError('AXI reset with an AXI access in flight')
        self._advance(2 * cycles, slack=2)
        self.axi_free = self.t_lo
        self.axi_reset_end = self.t_lo

    def irq(self):
        if self.t_lo < self.burst_settle or self.t_lo < self.last_wait + EVENT_SETTLE:
            raise ModelError('irq checked before the status settles')
        window = self._flush_window()
        if (self.regs[IRQ_ENABLE] & IRQ_RECORD and window is not None
                and self.t_lo + EVENT_SETTLE >= window[0]):
            raise ModelError('irq checked at cycle %d while a record flush is open' % self.t_lo)
        if self.t_lo < self.axi_reset_end + 2 * EVENT_SETTLE:
            raise ModelError('irq checked too soon after an AXI reset')
        if any(p.deadline >= self.t_lo for p in self.pending):
            raise ModelError('irq checked with an AXI access in flight')
        return int(bool(self.irq_status & self.regs[IRQ_ENABLE]))

    # ------------------------------------------------------------------------
    # Sample path
    # ------------------------------------------------------------------------
    def _sample(self, i, q):
        if self.detector_guard == 'wait' or (
                self.detector_guard is not None and self.t_lo < self.detector_guard):
            raise ModelError('sample at cycle %d too close to a detector write' % self.t_lo)
        if self.ts_load_guard:
            raise ModelError('sample at cycle %d while a timestamp load is in flight' % self.t_lo)
        self.last_sample = self.t_lo
        self.sample_settle = self.t_lo + EVENT_SETTLE
        self._event('sample')

        n = self.n
        stamp = self.ts
        self.ts = (stamp + 1) & MASK40
        if (stamp & MASK39) == MASK39:
            self._carry()

        power = i * i + q * q
        self.smooth += (power * 256 - self.smooth) >> self.regs[ALPHA]
        level = self.smooth >> 8

        closing = False
        if not self.open:
            if self.det_en and level > self.regs[THR_ON]:
                if n <= self.window_end:
                    self.block_cnt = min(0xFFFF, self.block_cnt + 1)
                    self.irq_status |= IRQ_BLOCKED
                    self._burst_event(EVENT_SETTLE)
                else:
                    self._open(n, stamp)
        else:
            if level < self.burst['thr_off']:
                self.run += 1
            else:
                self.run = 0
            if self.run >= max(1, self.burst['hang']):
                closing = True

        if self.open and self.measured < self.burst['burst_max']:
            self._measure(n, i, q, power)

        self.previous = (i, q)
        self.history[n & 511] = (i, q)
        self.n = n + 1
        if closing:
            return self._close(n)
        return None

    def _burst_event(self, settle):
        self.burst_settle = max(self.burst_settle, self.t_lo + settle)
        self._event('burst')

    def _carry(self):
        if self.last_close is not None and self.t_lo < self.last_close + CLOSE_SETTLE:
            raise ModelError('timestamp carry too close to a track write')
        for track in self.tracks:
            if track.valid:
                track.age = min(2, track.age + 1)
        self._burst_event(EVENT_SETTLE)

    def _open(self, n, stamp):
        for mark in self.setting_marks:
            if self.t_lo < mark:
                raise ModelError('burst opens at cycle %d too close to a setting write'
                                 % self.t_lo)
        self.open = True
        self.last_open = self.t_lo
        self._burst_event(EVENT_SETTLE)
        self.n0 = n
        self.start = stamp
        self.run = 0
        self.measured = 0
        self.burst = {
            'thr_off': self.regs[THR_OFF],
            'hang': self.regs[HANG],
            'burst_max': max(1, self.regs[BURST_MAX]),
            'cyc_freq': self.regs[CYC_FREQ],
            'bw_thresh': self.regs[BW_THRESH],
            'match_thr': self.regs[MATCH_THR],
            'lags': list(self.lags),
        }
        self.power_sum = 0
        self.peak = 0
        self.counts = [0] * 32
        self.acc = [[0, 0] for k in range(self.num_lags)]
        self.first_bin = None

    def _measure(self, n, i, q, power):
        self.power_sum += power
        self.peak = max(self.peak, power)
        index = conjugate_bin((i, q), self.previous)
        if self.first_bin is None:
            self.first_bin = index
        self.counts[index] += 1
        phase = ((n - self.n0) * self.burst['cyc_freq']) & MASK32
        yr, yi = rotate(i, q, phase)
        for k, tau in enumerate(self.burst['lags']):
            if n >= tau:
                ui, uq = self.history[(n - tau) & 511]
                self.acc[k][0] += (yr * ui + yi * uq) >> 6
                self.acc[k][1] += (yi * ui - yr * uq) >> 6
        self.measured += 1

    # ------------------------------------------------------------------------
    # Burst end
    # ------------------------------------------------------------------------
    def _close(self, n1):
        self.open = False
        self.window_end = n1 + 40
        close_lo = self.t_lo + 4
        close_hi = self.t_hi + 4
        self.last_close = self.t_lo
        self._burst_event(CLOSE_SETTLE)
        self._event('stream')
        burst = self.burst

        duration = self.measured
        long_burst = (n1 - self.n0 + 1) > burst['burst_max']
        length = lg(duration)
        sequence = self.burst_cnt
        self.burst_cnt = (self.burst_cnt + 1) & 0xFFFF

        if self.scorer_en and self.enable_time is not None:
            if self.t_lo < self.enable_time + ENABLE_QUIET:
                raise ModelError('burst closes within %d cycles of enabling the scorer'
                                 % ENABLE_QUIET)

        self._drain()
        held_hi = len(self.store)
        held_lo = self._held_low()
        if held_hi < SLOTS:
            dropped = False
            self.store.append({'t': self.t_lo})
        elif held_lo >= SLOTS:
            dropped = True
            self.drop_cnt = min(0xFFFF, self.drop_cnt + 1)
            self.irq_status |= IRQ_DROP
        else:
            raise ModelError('store occupancy at cycle %d depends on the host' % self.t_lo)
        if long_burst:
            self.irq_status |= IRQ_LONG

        hist = [sat16u(rnd(count << 16, length)) for count in self.counts]
        largest = max(hist)
        center = hist.index(largest)
        bandwidth = sum(1 for value in hist if value >= burst['bw_thresh'])
        lag_fields = []
        for re, im in self.acc:
            lag_fields += [sat16s(rnd(re, length)) & 0xFFFF, sat16s(rnd(im, length)) & 0xFFFF]

        index, replaced, dt = self._associate(self.start, duration, center, bandwidth,
                                              burst['match_thr'])
        track = self.tracks[index]
        standing = self._result_at(index, close_lo + 30, close_hi + 34)
        scored = standing.valid and standing.gen == track.gen
        tech = standing.tech if scored else 0
        score = standing.score if scored else 0
        if self.scorer_en:
            self._score_track(index, close_lo, close_hi)

        fields = [0] * 64
        fields[0] = sequence
        fields[1] = int(long_burst)
        fields[2] = (self.start >> 32) & 0xFF
        fields[3] = (self.start >> 16) & 0xFFFF
        fields[4] = self.start & 0xFFFF
        fields[5] = (duration >> 16) & 0xF
        fields[6] = duration & 0xFFFF
        fields[7] = sat16u(rnd(self.peak, 4))
        fields[8] = sat16u(rnd(self.power_sum, length + 4))
        fields[9] = center | bandwidth << 8
        fields[10] = burst['cyc_freq'] >> 16
        fields[11] = burst['cyc_freq'] & 0xFFFF
        fields[12] = index | track.gen << 4 | replaced << 5 | int(scored) << 6 | tech << 8
        fields[13] = score
        fields[14] = track.duty
        fields[15] = 0 if replaced else sat16u(rnd(dt, 4))
        fields[16:48] = hist
        fields[48:48 + len(lag_fields)] = lag_fields
        words = [fields[4 * w] | fields[4 * w + 1] << 16 | fields[4 * w + 2] << 32
                 | fields[4 * w + 3] << 48 for w in range(16)]

        summary = {
            'n0': self.n0, 'n1': n1, 'start': self.start, 'duration': duration,
            'long': long_burst, 'center': center, 'bandwidth': bandwidth,
            'track': index, 'replaced': replaced, 'scored': scored, 'tech': tech,
            'dropped': dropped, 'sequence': sequence, 'first_bin': self.first_bin,
            'cycle': self.line_cycle, 'words': words,
        }
        if not dropped:
            self._complete()
            self.records.append(('REC', self.line_cycle, words))
        return summary

    def _associate(self, start, duration, center, bandwidth, match_thr):
        best = None
        for index, track in enumerate(self.tracks):
            dt = min((start - track.start) & MASK40, MASK32)
            if track.live():
                error = abs(dt - track.hop) if track.hop_valid else 0
                score = abs(center - track.freq) * 64 + min(63, error >> 12)
            else:
                score = 4095
            if score < match_thr and (best is None or score < best[0]):
                best = (score, index, dt)

        dur = min(4095, duration >> 6)
        if best is not None:
            score, index, dt = best
            track = self.tracks[index]
            track.start = start
            track.hop = dt
            track.hop_valid = 1
            track.freq = center
            track.bw = bandwidth
            track.duty = sat16u(rnd(duration << 16, lg(dt)))
            track.dur = dur
            track.count = min(255, track.count + 1)
            track.age = 0
            return index, 0, dt

        # A replacement ends the stored result, before the new scoring is
        # queued, so no number of replacements brings an old result back.
        index = self.replace_index
        self.replace_index = (index + 1) % TRACKS
        self.results[index] = Result()
        self.result_before[index] = Result()
        track = self.tracks[index]
        track.valid = 1
        track.gen ^= 1
        track.start = start
        track.hop = 0
        track.hop_valid = 0
        track.freq = center
        track.bw = bandwidth
        track.duty = 0
        track.dur = dur
        track.count = 1
        track.age = 0
        return index, 1, 0

    # ------------------------------------------------------------------------
    # Scorer
    # ------------------------------------------------------------------------
    def _score(self, index):
        if any(word is None for word in self.table):
            raise ModelError('scorer runs on a template table that is not loaded')
        track = self.tracks[index]
        tech, score = score_features(self.table, track.features())
        return Result(1, track.gen, tech, score)

    def _busy_until(self):
        windows = [w[1] for w in self.result_window if w is not None]
        return max(windows) if windows else None

    def _score_track(self, index, close_lo, close_hi):
        # A window is (earliest switch on the upper time bound, latest switch
        # on the lower time bound), so that it compares with a read's upper
        # and lower bound in the same terms.
        busy = self._busy_until()
        begin = close_lo + 44
        if busy is not None and busy > begin:
            begin = busy
        self.result_before[index] = self.results[index]
        self.results[index] = self._score(index)
        self.result_window[index] = (close_hi + SCORE_MIN, begin + SCORE_TRACK + 16)

    def _result_at(self, index, lo, hi):
        window = self.result_window[index]
        if window is None or lo > window[1]:
            return self.results[index]
        if hi < window[0]:
            return self.result_before[index]
        raise ModelError('result of track %d is read while it is being scored' % index)

    def _set_scorer(self, enable, deadline):
        if enable and not self.scorer_en:
            self.scorer_en = 1
            self.enable_time = self.t_lo
            last = deadline + ENABLE_QUIET + 64
            for index, track in enumerate(self.tracks):
                if track.valid:
                    self.result_before[index] = self.results[index]
                    self.results[index] = self._score(index)
                    self.result_window[index] = (self.t_hi + 256, last)
        elif not enable and self.scorer_en:
            self.scorer_en = 0
            self.enable_time = None
            self.results = [Result() for t in range(TRACKS)]
            self.result_window = [None] * TRACKS

    # ------------------------------------------------------------------------
    # Record store and stream
    # ------------------------------------------------------------------------
    def _credit(self, begin, cost):
        # Pessimistic stream rate: 25 credits a cycle with rec_ready high,
        # 2 a cycle with a random pattern and none with it low. A record
        # costs 800, which allows 32 cycles or 400 cycles per record.
        rate = {'1': 25, 'r': 2, '0': 0}
        log = self.pattern_log
        for k, (time, pattern) in enumerate(log):
            end = log[k + 1][0] if k + 1 < len(log) else None
            if end is not None and end <= begin:
                continue
            lo = max(begin, time)
            step = rate[pattern]
            if step:
                need = -(-cost // step)
                if end is None or lo + need <= end:
                    return lo + need
                cost -= (end - lo) * step
        return None

    def _drain(self):
        while self.store:
            entry = self.store[0]
            begin = max(entry['t'] + STREAM_START, self.stream_free)
            finish = self._credit(begin, 800)
            if finish is None or finish > self.t_lo:
                return
            self.stream_free = finish
            self.store.pop(0)

    def _held_low(self):
        held = 0
        for entry in self.store:
            recent = self.t_lo - entry['t'] < STREAM_MIN and self.last_wait < entry['t']
            stalled = all(pattern == '0' for time, pattern in self._patterns_since(entry['t']))
            if recent or stalled:
                held += 1
        return held

    def _patterns_since(self, begin):
        log = self.pattern_log
        out = []
        for k, (time, pattern) in enumerate(log):
            end = log[k + 1][0] if k + 1 < len(log) else None
            if end is None or end > begin:
                out.append((time, pattern))
        return out

    def held_records(self):
        self._drain()
        hi = len(self.store)
        lo = self._held_low()
        return lo, hi

    # ------------------------------------------------------------------------
    # Record interrupt coalescing
    # ------------------------------------------------------------------------
    # The count is exact, but the cycle of a flush is only known as a window
    # of the lower time bound. Inside it RECORD is masked in reads, and
    # anything whose outcome would depend on the flush stops the generator.
    def _complete(self):
        window = self._flush_window()
        if window is not None and self.t_lo + CLOSE_SETTLE >= window[0]:
            raise ModelError('record completes at cycle %d while a flush is open' % self.t_lo)
        self.record_settle = self.t_lo + CLOSE_SETTLE
        self._event('record')

        count = self.pending_records + 1
        if count >= self.level or self.holdoff == 0:
            self._flush()
            return
        if self.pending_records == 0:
            self.first_record = {'lo': self.t_lo, 'hi': self.t_lo + CLOSE_SETTLE, 'slack': 0}
            self.timer_live = True
        self.pending_records = count
        self._watch_flush()

    def _flush(self):
        self.irq_status |= IRQ_RECORD
        self.pending_records = 0
        self.first_record = None
        self.timer_live = False
        self.write_flush = None

    def _timer_window(self):
        # The timer starts in the cycle after the first completion and the
        # flush cycle is the one in which it has reached HOLDOFF x 256.
        first = self.first_record
        length = self.holdoff * 256 + 1
        lo = max(first['lo'], first['lo'] + length - first['slack'])
        return lo - EVENT_SETTLE, first['hi'] + length + EVENT_SETTLE

    def _flush_window(self):
        if not self.pending_records:
            return None
        parts = []
        if self.timer_live:
            parts.append(self._timer_window())
        if self.write_flush is not None:
            parts.append(self.write_flush)
        return min(lo for lo, hi in parts), max(hi for lo, hi in parts)

    def _slack(self, cycles):
        # Real time can run ahead of the lower bound by the slack, so the
        # timer can end that much earlier in terms of the bound.
        if self.first_record is not None:
            self.first_record['slack'] += cycles
            self._watch_flush()

    def _coalesce_write(self, level, holdoff, deadline):
        if (level, holdoff) == (self.level, self.holdoff):
            return
        if self.t_lo < self.record_settle:
            raise ModelError('IRQ_COALESCE written at cycle %d while a record completes'
                             % self.t_lo)
        self.pending.append(Pending(deadline, guard=('record',)))
        window = self._flush_window()
        if window is not None and deadline >= window[0]:
            raise ModelError('IRQ_COALESCE written at cycle %d while a flush is open' % self.t_lo)
        lowered = holdoff < self.holdoff
        self.level = level
        self.holdoff = holdoff
        if not self.pending_records:
            return

        landing = (self.t_lo, deadline + 1 + EVENT_SETTLE)
        if self.pending_records >= level or holdoff == 0:
            self.timer_live = False
            self.write_flush = landing
        elif lowered:
            # The flush comes at the later of the landing and the end of the
            # new time, and where the bounds leave that open both count.
            timer = self._timer_window()
            if timer[1] <= landing[0]:
                self.timer_live = False
                self.write_flush = landing
            elif timer[0] < landing[1]:
                self.write_flush = landing
        self._watch_flush()

    def _watch_read(self, expect, deadline):
        window = self._flush_window()
        if window is not None and self.t_lo < window[1] and deadline >= window[0]:
            expect.unknown(IRQ_RECORD)
        self.flush_watch.append((self.t_lo, deadline, expect))

    def _watch_clear(self, deadline):
        window = self._flush_window()
        if window is not None and self.t_lo < window[1] and deadline >= window[0]:
            raise ModelError('RECORD cleared at cycle %d while a flush is open' % self.t_lo)
        self.flush_watch.append((self.t_lo, deadline, None))

    def _watch_flush(self):
        window = self._flush_window()
        if window is None:
            return
        for start, deadline, expect in self.flush_watch:
            if start < window[1] and deadline >= window[0]:
                if expect is None:
                    raise ModelError('RECORD cleared at cycle %d while a flush is open' % start)
                expect.unknown(IRQ_RECORD)

    # ------------------------------------------------------------------------
    # AXI port
    # ------------------------------------------------------------------------
    def _decode(self, addr):
        if addr & 3 or addr > 0xFFF:
            return None
        if addr in (ID, CTRL, STATUS, IRQ_STATUS, TS_LO, TS_HI, BURST_CNT, DROP_CNT,
                    BLOCK_CNT, IRQ_COALESCE) or addr in SETTINGS:
            return ('reg', addr)
        if LAG_BASE <= addr < LAG_BASE + 4 * self.num_lags:
            return ('lag', (addr - LAG_BASE) >> 2)
        if TRK_BASE <= addr < TRK_BASE + 16 * TRACKS:
            return ('trk', addr - TRK_BASE)
        if RESULT_BASE <= addr < RESULT_BASE + 4 * TRACKS:
            return ('result', (addr - RESULT_BASE) >> 2)
        if TABLE_BASE <= addr < TABLE_BASE + 4 * TEMPLATES * RULES:
            return ('table', (addr - TABLE_BASE) >> 2)
        return None

    def axi_write(self, addr, data, strobes=0xF):
        if self.deferred is not None:
            self.deferred.append(('W', (addr, data, strobes)))
            return None
        deadline = self._queue_access()
        target = self._decode(addr)
        if target is None:
            return 2
        kind, where = target
        if kind in ('trk', 'result') or (kind == 'reg' and where in (ID, STATUS, BURST_CNT)):
            return 2
        if kind == 'table' and self.scorer_en:
            return 2
        if strobes & 0xF == 0:
            return 0
        if kind == 'table':
            old = self.table[where]
            if old is None:
                if strobes & 0xF != 0xF:
                    raise ModelError('partial write to an undefined table word')
                old = 0
            self.table[where] = merge(old, data, strobes) & MASK32
            return 0
        if kind == 'lag':
            value = merge(self.lags[where], data, strobes) & 0x1FF
            value = value or 1
            if value != self.lags[where]:
                self._burst_setting_write(deadline)
            self.lags[where] = value
            return 0

        if where == CTRL:
            value = merge(self.det_en | self.scorer_en << 1, data, strobes)
            det_en = value & 1
            scorer_en = (value >> 1) & 1
            if det_en != self.det_en:
                self._detector_write()
                self.det_en = det_en
            if scorer_en != self.scorer_en:
                self._settled_write(deadline, 'CTRL.SCORER_EN')
                self._set_scorer(scorer_en, deadline)
            return 0
        if where == IRQ_STATUS:
            self._settled_write(deadline, 'IRQ_STATUS')
            cleared = data & byte_mask(strobes) & 0xF
            if cleared & IRQ_RECORD:
                self._watch_clear(deadline)
            self.irq_status &= ~cleared
            return 0
        if where == IRQ_COALESCE:
            value = merge(self.holdoff << 16 | self.level, data, strobes)
            self._coalesce_write(value & 0x3F or 1, (value >> 16) & 0xFFFF, deadline)
            return 0
        if where in (DROP_CNT, BLOCK_CNT):
            self._settled_write(deadline, 'counter clear')
            if where == DROP_CNT:
                self.drop_cnt = 0
            else:
                self.block_cnt = 0
            return 0
        if where == TS_LO:
            self.ts_load = merge(self.ts_load, data, strobes) & MASK32
            return 0
        if where == TS_HI:
            if strobes & 1:
                self.ts = (data & 0xFF) << 32 | self.ts_load
                self.ts_load_guard = True
            return 0

        bits, reset = SETTINGS[where]
        value = merge(self.regs[where], data, strobes) & bits
        if value != self.regs[where]:
            if where in DETECTOR_SETTINGS:
                self._detector_write()
            elif where in BURST_SETTINGS:
                self._burst_setting_write(deadline)
        self.regs[where] = value
        return 0

    def _detector_write(self):
        if self.last_sample is not None and self.t_lo < self.last_sample + SETTING_GAP:
            raise ModelError('detector setting written at cycle %d too soon after a sample'
                             % self.t_lo)
        self.detector_guard = 'wait'

    def _burst_setting_write(self, deadline):
        if self.last_open is not None and self.t_lo < self.last_open + SETTING_GAP:
            raise ModelError('burst setting written at cycle %d too soon after an opening'
                             % self.t_lo)
        self.setting_marks = [t for t in self.setting_marks if t >= self.t_lo]
        self.setting_marks.append(deadline + SETTING_GAP)

    def _settled_write(self, deadline, what):
        if self.t_lo < self.burst_settle:
            raise ModelError('%s written at cycle %d before the last burst settles'
                             % (what, self.t_lo))
        self.pending.append(Pending(deadline, guard=('burst',)))

    def axi_read(self, addr, exact=False):
        if self.deferred is not None:
            self.deferred.append(('R', (addr, exact)))
            return None
        deadline = self._queue_access()
        self.exact_read = exact
        expect = self._read(addr, deadline)
        if expect.resp == 0:
            for kind, bits in list(expect.watch.items()):
                if self._unsettled(kind):
                    expect.unknown(bits)
            self.pending.append(Pending(deadline, expect=expect))
        return expect

    def timestamp_read(self):
        deadline = self._queue_access()
        self.pending.append(Pending(deadline))
        self.ts_hi_copy = (0, None)

    def _unsettled(self, kind):
        if kind == 'burst':
            return self.t_lo < self.burst_settle
        if kind == 'sample':
            return self.t_lo < self.sample_settle
        return False

    def _expect(self, addr, value, mask, resp):
        expect = Expect(addr, value, mask, resp)
        expect.exact = self.exact_read
        return expect

    def _read(self, addr, deadline):
        target = self._decode(addr)
        if target is None:
            return self._expect(addr, 0, 0, 2)
        kind, where = target
        if kind == 'table':
            if self.scorer_en:
                return self._expect(addr, 0, 0, 2)
            word = self.table[where]
            return self._expect(addr, word or 0, MASK32 if word is not None else 0, 0)
        if kind == 'lag':
            return self._expect(addr, self.lags[where], MASK32, 0)
        if kind == 'trk':
            track = self.tracks[where >> 4]
            value = (track.info(), track.start & MASK32,
                     (track.start >> 32) | track.duty << 16, track.hop)[(where & 15) >> 2]
            expect = self._expect(addr, value, MASK32, 0)
            expect.watch = {'burst': MASK32}
            return expect
        if kind == 'result':
            expect = self._expect(addr, 0, MASK32, 0)
            expect.watch = {'burst': MASK32}
            lo, hi = self.t_lo, self.t_hi + (deadline - self.t_lo)
            try:
                result = self._result_at(where, lo, hi)
            except ModelError:
                expect.unknown(MASK32)
                return expect
            track = self.tracks[where]
            if result.valid and result.gen == track.gen:
                expect.value = 1 | result.tech << 4 | result.score << 8
            return expect

        if where == ID:
            return self._expect(addr, 0x0BCE0000 | RELEASE_VERSION << 8 | self.num_lags, MASK32, 0)
        if where == CTRL:
            return self._expect(addr, self.det_en | self.scorer_en << 1, MASK32, 0)
        if where == STATUS:
            return self._read_status(addr, deadline)
        if where == IRQ_STATUS:
            expect = self._expect(addr, self.irq_status, MASK32, 0)
            expect.watch = {'burst': 0xF}
            self._watch_read(expect, deadline)
            return expect
        if where == IRQ_COALESCE:
            return self._expect(addr, self.holdoff << 16 | self.level, MASK32, 0)
        if where == TS_LO:
            expect = self._expect(addr, self.ts & MASK32, MASK32, 0)
            expect.watch = {'sample': MASK32}
            self.ts_hi_copy = (self.ts >> 32, expect)
            return expect
        if where == TS_HI:
            value, source = self.ts_hi_copy
            expect = self._expect(addr, value, MASK32, 0)
            expect.source = source
            return expect
        if where in (BURST_CNT, DROP_CNT, BLOCK_CNT):
            value = {BURST_CNT: self.burst_cnt, DROP_CNT: self.drop_cnt,
                     BLOCK_CNT: self.block_cnt}[where]
            expect = self._expect(addr, value, MASK32, 0)
            expect.watch = {'burst': 0xFFFF}
            return expect
        return self._expect(addr, self.regs[where], MASK32, 0)

    def _read_status(self, addr, deadline):
        window = self.n <= self.window_end
        lo, hi = self.held_records()
        value = int(self.open) | int(window) << 1 | lo << 8
        expect = self._expect(addr, value, MASK32, 0)
        expect.watch = {'burst': 0x3F03, 'sample': 0x2, 'stream': 0x3F00}
        # The records held and the busy bit are only checked where a case
        # pins them down, so an exact read lets them go unchecked.
        if lo != hi or (self.pattern != '0' and hi != 0):
            expect.unknown(0x3F00, soft=True)
        busy = self._busy_until()
        if self.scorer_en and busy is not None and busy >= self.t_lo:
            expect.unknown(0x4, soft=True)
        return expect

    # ------------------------------------------------------------------------
    # Split write and end of stimulus
    # ------------------------------------------------------------------------
    def axi_write_split(self, addr, data, strobes):
        # The address half is taken now and the data half only after the
        # core reset that must follow, so the write is answered SLVERR and
        # every access queued behind it is carried out in the new epoch.
        self._queue_access()
        self.deferred = []
        return 2

    def finish(self):
        if self.deferred is not None:
            raise ModelError('split write never met a core reset')
        if self.pattern == '0' and self.store:
            raise ModelError('stimulus ends with records held and rec_ready low')
        if self.open:
            raise ModelError('stimulus ends inside a burst')
