#!/usr/bin/env python3
# ============================================================================
# test_model.py  Hand-checked values of the reference model
# ============================================================================

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bce_model as bce

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append('%s: got %r, expected %r' % (name, got, expected))


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------
check('rnd(5, 1)', bce.rnd(5, 1), 3)
check('rnd(-5, 1)', bce.rnd(-5, 1), -2)
check('rnd(-6, 2)', bce.rnd(-6, 2), -1)
check('rnd(7, 0)', bce.rnd(7, 0), 7)
check('sat16u(-1)', bce.sat16u(-1), 0)
check('sat16u(70000)', bce.sat16u(70000), 65535)
check('sat16s(40000)', bce.sat16s(40000), 32767)
check('sat16s(-40000)', bce.sat16s(-40000), -32768)

# ----------------------------------------------------------------------------
# Length exponent
# ----------------------------------------------------------------------------
for value, expected in ((1, 0), (2, 1), (3, 2), (5, 2), (6, 3), (1535, 10), (1536, 11),
                        (0xFFFFF, 20)):
    check('lg(%d)' % value, bce.lg(value), expected)

# ----------------------------------------------------------------------------
# Vectoring CORDIC
# ----------------------------------------------------------------------------
# A zero vector takes the y >= 0 branch at every step, so z is the table sum.
check('angle of (0, 0)', bce.vector_angle(0, 0), sum(bce.ATAN))

# First step of (1000, 0): x = 1000, y = -1000, z = 8192. The remaining
# steps settle within a few units of 0.
check('angle of (1000, 0)', bce.vector_angle(1000, 0), 7)

for a, b, turns in ((1000, 1000, 1 / 8), (0, 1000, 1 / 4), (-1000, 0, 1 / 2),
                    (0, -1000, 3 / 4), (-700, 700, 3 / 8), (300, -520, 5 / 6)):
    z = bce.vector_angle(a, b)
    error = (z - round(turns * 65536) + 32768) % 65536 - 32768
    if abs(error) > 16:
        failures.append('angle of (%d, %d) is %d' % (a, b, z))

check('bin of a quarter turn', bce.frequency_bin(bce.angle_frequency(16387)), 24)
check('bin of -1', bce.frequency_bin(bce.angle_frequency(65533)), 15)
check('bin of a half turn', bce.frequency_bin(bce.angle_frequency(32775)), 0)

# ----------------------------------------------------------------------------
# Rotation CORDIC
# ----------------------------------------------------------------------------
# The gain is 1.6468 and the output drops 3 bits of the 4x input, so a
# sample of 100 leaves as about 82 on the rotated axis.
gain = 1.64676 * 4 / 8
for i, q, phase in ((100, 0, 0), (0, 100, 0), (500, 0, 1 << 30), (500, 0, 1 << 31),
                    (300, 200, 0x20000000), (-400, 100, 0xC0000000)):
    angle = -2 * math.pi * phase / 2 ** 32
    ideal = (gain * (i * math.cos(angle) - q * math.sin(angle)),
             gain * (i * math.sin(angle) + q * math.cos(angle)))
    got = bce.rotate(i, q, phase)
    if any(abs(g - e) > 2 for g, e in zip(got, ideal)):
        failures.append('rotate(%d, %d, 0x%08x) is %r, about %r expected'
                        % (i, q, phase, got, ideal))
check('rotate(100, 0, 0)', bce.rotate(100, 0, 0), (82, 0))
check('rotate(0, 100, 0)', bce.rotate(0, 100, 0), (-1, 82))

# ----------------------------------------------------------------------------
# One small record
# ----------------------------------------------------------------------------
# With ALPHA 0 the level is the power itself. Four samples of 100 at
# quarter turns open at sample 0, the zero sample 4 closes with HANG 1.
# Every conjugate product is a quarter turn or the zero vector, so all five
# samples count in bin 24.
engine = bce.Engine(4)
for addr, data in ((bce.ALPHA, 0), (bce.HANG, 1), (bce.CTRL, 1)):
    check('write 0x%03x' % addr, engine.axi_write(addr, data), 0)
engine.wait_axi()
engine.idle(64)
samples = ((100, 0), (0, 100), (-100, 0), (0, -100), (0, 0))
for i, q in samples:
    engine.cycle(1, i, q)
fields = []
for word in engine.records[-1][2]:
    fields += [(word >> (16 * k)) & 0xFFFF for k in range(4)]

check('record cycle', engine.records[-1][1], 64 + 4)
check('sequence', fields[0], 0)
check('flags', fields[1], 0)
check('start', fields[2:5], [0, 0, 0])
check('duration', (fields[5], fields[6]), (0, 5))
check('peak field', fields[7], 625)
check('mean power field', fields[8], 625)
check('center and bandwidth', fields[9], 24 | 1 << 8)
check('track word', fields[12:16], [0x30, 0, 0, 0])
check('histogram', fields[16:48], [0] * 24 + [65535] + [0] * 7)

# Lag 0 has tau 1, so sample n is paired with sample n - 1 from n = 1.
# The rotated samples are (82, 0), (-1, 82), (-83, 0), (-1, -83), (0, 0),
# which gives real -2 + 0 + 1 and imaginary 128 + 129 + 129.
rotated = [bce.rotate(i, q, 0) for i, q in samples]
real = imag = 0
for n in range(1, 5):
    yr, yi = rotated[n]
    ui, uq = samples[n - 1]
    real += (yr * ui + yi * uq) >> 6
    imag += (yi * ui - yr * uq) >> 6
check('lag 0', fields[48:50], [bce.rnd(real, 2) & 0xFFFF, bce.rnd(imag, 2) & 0xFFFF])
check('lag 0 by hand', (real, imag), (-1, 386))
check('lag 0 field', fields[48:50], [0, 97])

# ----------------------------------------------------------------------------
# Result of a replaced track
# ----------------------------------------------------------------------------
# Track 2 holds generation 1 and a result of generation 0. Replacing it
# brings the generation back to 0, and the result must read as not scored.
engine = bce.Engine(3)
engine.tracks[2].valid = 1
engine.tracks[2].gen = 1
engine.results[2] = bce.Result(1, 0, 14, 15)
engine.result_before[2] = bce.Result(1, 0, 14, 15)
engine.replace_index = 2
check('replacement', engine._associate(0, 2, 0, 1, 0), (2, 1, 0))
check('RESULT of the replaced track', engine.axi_read(bce.RESULT_BASE + 8).value, 0)

# ----------------------------------------------------------------------------
# Coalescing rule, one cycle at a time
# ----------------------------------------------------------------------------
def rule_flushes(level, holdoff, completions, cycles, writes=None):
    pending = timer = 0
    flushes = []
    longest = run = 0
    for cycle in range(cycles):
        count = pending + (cycle in completions)
        if count and (count >= level or holdoff == 0 or timer >= holdoff * 256):
            flushes.append(cycle)
            pending = timer = 0
        else:
            if pending and holdoff:
                timer += 1
            pending = count
        run = run + 1 if pending else 0
        longest = max(longest, run)
        if writes and cycle in writes:
            level, holdoff = writes[cycle]
    return flushes, longest


check('HOLDOFF 0 flushes every record', rule_flushes(4, 0, {5, 9}, 20)[0], [5, 9])
check('LEVEL 4 with three records', rule_flushes(4, 1, {10, 20, 30}, 400)[0], [267])
check('LEVEL 4 with four records', rule_flushes(4, 1, {10, 20, 30, 40}, 400)[0], [40])
check('count held at most 257 cycles', rule_flushes(4, 1, {10}, 400)[1], 257)
check('timer cleared by a level flush', rule_flushes(2, 1, {10, 100, 300}, 700)[0], [100, 557])
check('HOLDOFF lowered below the time run',
      rule_flushes(4, 4, {10}, 2000, {500: (4, 1)})[0], [501])
check('HOLDOFF lowered above the time run',
      rule_flushes(4, 4, {10}, 2000, {200: (4, 1)})[0], [267])
check('HOLDOFF raised', rule_flushes(4, 1, {10}, 2000, {200: (4, 2)})[0], [523])
check('HOLDOFF set to 0', rule_flushes(4, 4, {10}, 2000, {50: (4, 0)})[0], [51])
check('LEVEL lowered to the count', rule_flushes(4, 4, {10, 20}, 2000, {50: (2, 4)})[0], [51])
check('completion in the cycle of a write',
      rule_flushes(4, 4, {10, 50}, 2000, {50: (1, 4)})[0], [51])

# ----------------------------------------------------------------------------
# Coalescing in the model
# ----------------------------------------------------------------------------
def small_engine(level, holdoff):
    engine = bce.Engine(3)
    for addr, data in ((bce.ALPHA, 0), (bce.HANG, 1), (bce.CTRL, 1),
                       (bce.IRQ_COALESCE, holdoff << 16 | level)):
        engine.axi_write(addr, data)
    engine.wait_axi()
    engine.idle(64)
    return engine


def small_record(engine, gap=100):
    for i, q in samples:
        engine.cycle(1, i, q)
    close = engine.t_lo - 1
    for k in range(gap):
        engine.cycle(1, 0, 0)
    return close


def status(engine):
    expect = engine.axi_read(bce.IRQ_STATUS)
    return expect.value, expect.mask


def raises(name, action):
    try:
        action()
    except bce.ModelError:
        return
    failures.append('%s: no ModelError' % name)


# Register with strobes, and the ID of release 1.1
engine = bce.Engine(3)
for data, strobes, value in ((0xFFFFFFFF, 0xF, 0xFFFF003F), (0, 0x1, 0xFFFF0001),
                             (0x00001200, 0x2, 0xFFFF0001), (0x00ABCDC4, 0x5, 0xFFAB0004)):
    engine.axi_write(bce.IRQ_COALESCE, data, strobes)
    check('IRQ_COALESCE after 0x%08x/%x' % (data, strobes),
          engine.axi_read(bce.IRQ_COALESCE).value, value)
check('ID', engine.axi_read(bce.ID).value, 0x0BCE0203)
check('0x04C unmapped', engine.axi_read(0x04C).resp, 2)

# LEVEL 3: the third record flushes and the count starts again.
engine = small_engine(3, 0x10)
seen = []
for number in range(4):
    small_record(engine)
    seen.append((engine.pending_records, status(engine)[0]))
    engine.wait_axi()
check('LEVEL 3 count and status', seen, [(1, 0), (2, 0), (0, 1), (1, 1)])

# HOLDOFF 1: the flush falls 257 to 321 cycles after the close, widened by
# 8 each side and, after a wait of two accesses, by their 80 cycles of slack.
engine = small_engine(63, 1)
close = small_record(engine, 0)
check('timer window', engine._flush_window(), (close + 249, close + 329))
engine.axi_read(bce.CTRL)
engine.axi_read(bce.CTRL)
engine.wait_axi()
check('timer window after slack', engine._flush_window(), (close + 169, close + 329))
for k in range(100):
    engine.cycle(1, 0, 0)
check('before the window', status(engine), (0, bce.MASK32))
engine.wait_axi()
for k in range(100):
    engine.cycle(1, 0, 0)
check('inside the window', status(engine), (0, bce.MASK32 & ~bce.IRQ_RECORD))
raises('exact read inside the window', lambda: engine.axi_read(bce.IRQ_STATUS, True))
raises('RECORD clear inside the window',
       lambda: engine.axi_write(bce.IRQ_STATUS, bce.IRQ_RECORD))
engine.wait_axi()
engine.idle(130)
check('after the window', (engine.pending_records, status(engine)), (0, (1, bce.MASK32)))

# Whatever the completion time after the close, the flush lies in the window.
for offset in range(65):
    flushes = rule_flushes(63, 1, {offset}, 600)[0]
    if not 249 <= flushes[0] < 329:
        failures.append('flush at %d misses the window' % flushes[0])

# HOLDOFF written to 0 with two records counted flushes once the write is in.
engine = small_engine(8, 0x10)
small_record(engine)
small_record(engine)
engine.axi_write(bce.IRQ_COALESCE, 0, 0xC)
check('flush after a write', engine.write_flush, (engine.t_lo, engine.t_lo + 49))
engine.wait_axi()
raises('exact read before the write settles', lambda: engine.axi_read(bce.IRQ_STATUS, True))
engine.wait_axi()
engine.idle(8)
check('HOLDOFF 0 flush', (engine.pending_records, status(engine)[0]), (0, 1))

# A record completing while a flush is open stops the model.
engine = small_engine(63, 1)
small_record(engine, 200)
raises('record inside a flush window', lambda: small_record(engine))

# A drop is not counted. The host takes nothing, so 32 records fill the
# store at LEVEL 5 and leave a count of 2.
engine = small_engine(5, 0x100)
engine.ready_pattern('0')
for number in range(33):
    small_record(engine, 50)
check('drop not counted', (engine.drop_cnt, engine.pending_records, engine.irq_status), (1, 2, 3))

# A core reset clears the count and the register, an AXI reset keeps them.
engine = small_engine(4, 0x10)
small_record(engine)
engine.reset_axi(20)
check('AXI reset', (engine.pending_records, engine.axi_read(bce.IRQ_COALESCE).value),
      (1, 0x00100004))
engine.wait_axi()
engine.reset_core(16)
check('core reset', (engine.pending_records, engine.axi_read(bce.IRQ_COALESCE).value), (0, 1))

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
for line in failures:
    print('FAIL ' + line)
print('%d failures' % len(failures))
sys.exit(1 if failures else 0)
