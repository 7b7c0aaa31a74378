# ============================================================
# gen_cases.py
# Testbench case files from the reference model
# ============================================================

"""Writes tests/cases/NAME.in.hex and tests/cases/NAME.exp.hex.

Both files are plain hexadecimal text for $readmemh, one record per line,
with // comment lines at the top.  The testbench reads each file into an
array and walks it until the END record.

Input file (NAME.in.hex), 288-bit records (72 hex digits), kind in [287:280]

    kind  name    fields
    0x00  END     none
    0x01  REG     [255:0] s_reg_tdata, [272:256] s_reg_tuser, [273] s_reg_tlast
    0x02  OBS     [63:0] s_obs_tdata, [272:256] s_obs_tuser, [273] s_obs_tlast
    0x03  WRITE   [31:0] apb_pwdata, [43:32] apb_paddr
    0x04  READ    [31:0] compare mask, [43:32] apb_paddr
    0x05  POLL    [31:0] mask, [63:32] value, [75:64] apb_paddr
    0x06  WAIT    [31:0] weight beats expected so far, [63:32] idle cycles
    0x07  RESET   [31:0] rst_n low time in clk cycles, [63:32] clk cycles
                  to wait after release

Expected file (NAME.exp.hex), 160-bit records (40 hex digits), kind in
[159:152]

    kind  name    fields
    0x00  END     none
    0x01  BEAT    [127:0] m_wgt_tdata, [137:128] m_wgt_tuser, [138] m_wgt_tlast
    0x02  RESP    [31:0] apb_prdata, [32] apb_pslverr

Stream records.  REG records feed the regressor stream and OBS records the
observation stream, each in file order.  The two streams run independently
of each other between barriers, with any valid gaps the testbench chooses.

Barriers.  WRITE, READ, POLL, WAIT and RESET are barriers: every REG and
OBS record before one has completed its handshake before it starts, and no
later one is presented until it has finished.  The records themselves run
in file order.

Weight beats.  Every m_wgt handshake is compared with the next BEAT record
of the expected file, all 139 bits.  Beats may be taken with any
m_wgt_tready pattern.

APB.  WRITE and READ each perform one transfer and are compared with the
next RESP record of the expected file: apb_pslverr always, apb_prdata under
the READ record's mask (a WRITE compares no data).  POLL reads apb_paddr
until (apb_prdata & mask) == value and produces no RESP record; a bench
watchdog bounds it.

WAIT.  The testbench waits until it has received the stated number of
weight beats, then idles the stated number of clk cycles, so that every
item before the record has left the issue stage.  The generator places a
WAIT before every write whose effect is immediate (CTX_RESET, P_INIT,
READOUT).  Shadow writes (LAMBDA, SUBBAND0, SUBBAND1) need none: the
generator places them at least four regressor items after a regressor
TLAST, or after a WAIT, so the switch happens at the first regressor TLAST
after the write.

RESET.  The testbench holds rst_n low for the stated cycles (presetn stays
high), releases it and waits the stated cycles.  The records that follow
program the block again and send one preamble item (TLAST set) on each
stream, which the block drops after a core reset.

Every case starts from the testbench's own reset of both domains, which
the file does not contain.  Each file holds at most 16384 records
(input) or 32768 records (expected).

Channel file (NAME.channel.hex).  A case whose weights the testbench holds
against a known channel also writes that channel, one 512-bit record (128
hex digits) per context from context 0 on, in the packing of a w readout
(chain 0 taps 0 to 7, then chain 1, 32 bits each with I low, F = 13).
"""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as sm  # noqa: E402

KIND_END = 0x00
KIND_REG = 0x01
KIND_OBS = 0x02
KIND_WRITE = 0x03
KIND_READ = 0x04
KIND_POLL = 0x05
KIND_WAIT = 0x06
KIND_RESET = 0x07

KIND_BEAT = 0x01
KIND_RESP = 0x02

INPUT_BITS = 288
EXPECTED_BITS = 160
INPUT_LIMIT = 16384
EXPECTED_LIMIT = 32768

STATUS_READOUT_DONE = 0x8
SHADOW_ADDRESSES = (sm.ADDR_LAMBDA, sm.ADDR_SUBBAND0, sm.ADDR_SUBBAND1)
DRAIN_ADDRESSES = (sm.ADDR_CTX_RESET, sm.ADDR_P_INIT, sm.ADDR_READOUT)

FULL_SCALE = 32768
LEVEL_DB = -9.0
CHANNEL_POWER = 0.25
SNR_DB = 40.0


# ------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------

class Stimulus:
    """Leakage channel per context, x complex Gaussian per tap."""

    def __init__(self, seed, level_db=LEVEL_DB, snr_db=SNR_DB):
        self.rng = np.random.default_rng(seed)
        self.tap_power = 10 ** (level_db / 10)
        self.noise_power = self.tap_power * CHANNEL_POWER * 10 ** (-snr_db / 10)
        self.channels = {}
        self.precoders = {}

    def gaussian(self, shape, power):
        return np.sqrt(power / 2) * (self.rng.standard_normal(shape)
                                     + 1j * self.rng.standard_normal(shape))

    def channel(self, key):
        if key not in self.channels:
            self.channels[key] = self.gaussian((2, 8), CHANNEL_POWER / 8)
        return self.channels[key]

    def step(self, key):
        self.channels[key] = self.gaussian((2, 8), CHANNEL_POWER / 8)

    def precoder(self, key):
        if key not in self.precoders:
            self.precoders[key] = np.exp(2j * np.pi * self.rng.random(8))
        return self.precoders[key]

    def full_rank(self):
        return self.gaussian(8, self.tap_power)

    def one_layer(self, key):
        return self.precoder(key) * self.gaussian(1, self.tap_power)[0]

    def observe(self, key, x_raw):
        x = np.array([complex(re, im) for (re, im) in x_raw]) / FULL_SCALE
        d = np.conj(self.channel(key)) @ x + self.gaussian(2, self.noise_power)
        return quantize(d)


def quantize(values):
    re = np.clip(np.rint(np.real(values) * FULL_SCALE), -32768, 32767).astype(np.int64)
    im = np.clip(np.rint(np.imag(values) * FULL_SCALE), -32768, 32767).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def pack_vector(pairs):
    value = 0
    for index, (re, im) in enumerate(pairs):
        value |= sm.pack_complex(re, im) << (32 * index)
    return value


# ------------------------------------------------------------
# Case writer
# ------------------------------------------------------------

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.model = sm.SicModel()
        self.inputs = []
        self.expected = []
        self.beats_written = 0
        self.recent_reg_last = []
        self.quiet_items = 0
        self.handled_seen = 0
        self.drained = True
        self.recent_contexts = []
        self.channels = None

    # Streams
    def reg(self, x, tag, last):
        self.inputs.append(KIND_REG << 280 | int(last) << 273 | tag << 256 | pack_vector(x))
        self.recent_reg_last = (self.recent_reg_last + [int(last)])[-4:]
        self.recent_contexts = (self.recent_contexts + [self.model.context_of(tag)])[-8:]
        self.drained = False
        self.model.push_reg(x, tag, last)
        self.collect()

    def obs(self, d, tag, last):
        self.inputs.append(KIND_OBS << 280 | int(last) << 273 | tag << 256 | pack_vector(d))
        self.drained = False
        self.model.push_obs(d, tag, last)
        self.collect()

    def pair(self, x, d, tag, last):
        self.reg(x, tag, last)
        self.obs(d, tag, last)

    def collect(self):
        for beat in self.model.beats[self.beats_written:]:
            tdata, tuser, tlast = beat
            self.expected.append(KIND_BEAT << 152 | tlast << 138 | tuser << 128 | tdata)
        self.beats_written = len(self.model.beats)
        for kind, _ in self.model.handled[self.handled_seen:]:
            self.quiet_items = 0 if kind == "update" else self.quiet_items + 1
        self.handled_seen = len(self.model.handled)

    # Barriers
    def barrier(self):
        reg_pending, obs_pending = self.model.pending()
        assert reg_pending == 0 and obs_pending == 0, \
            f"{self.name}: barrier with items pending ({reg_pending}, {obs_pending})"

    def wait(self, idle=None):
        self.barrier()
        if idle is None:
            idle = 200 + 20 * self.quiet_items
        self.inputs.append(KIND_WAIT << 280 | idle << 32 | self.beats_written)
        self.drained = True
        self.recent_reg_last = []

    def pause(self, idle):
        """Idles after the last handshake, without waiting for beats."""
        self.barrier()
        self.inputs.append(KIND_WAIT << 280 | idle << 32)

    def write(self, addr, data):
        self.barrier()
        if addr in SHADOW_ADDRESSES:
            assert not any(self.recent_reg_last), \
                f"{self.name}: shadow write within four items of a regressor TLAST"
        error = self.model.apb_write(addr, data)
        if addr in DRAIN_ADDRESSES and not error and not self.drained:
            # A single context reset may go without a WAIT when that context
            # is not among the last eight regressors, which may still wait
            # in the issue stage.
            single = addr == sm.ADDR_CTX_RESET and not data >> 8 & 1
            assert single and (data & 0xFF) not in self.recent_contexts, \
                f"{self.name}: write to {addr:#x} without a WAIT"
        self.inputs.append(KIND_WRITE << 280 | addr << 32 | data)
        self.expected.append(KIND_RESP << 152 | error << 32)
        return error

    def read(self, addr, mask=0xFFFFFFFF):
        self.barrier()
        data, error = self.model.apb_read(addr)
        self.inputs.append(KIND_READ << 280 | addr << 32 | mask)
        self.expected.append(KIND_RESP << 152 | error << 32 | data)
        return data

    def poll(self, addr, mask, value):
        self.barrier()
        self.inputs.append(KIND_POLL << 280 | addr << 64 | value << 32 | mask)

    def readout(self, ctx, kind):
        self.wait()
        self.write(sm.ADDR_READOUT, kind << 8 | ctx)
        self.poll(sm.ADDR_STATUS, STATUS_READOUT_DONE, STATUS_READOUT_DONE)
        for k in range(32):
            self.read(sm.ADDR_READ_DATA + 4 * k)

    def reset(self, low_cycles=50, settle_cycles=100):
        self.wait()
        self.model.core_reset()
        self.recent_reg_last = []
        self.inputs.append(KIND_RESET << 280 | settle_cycles << 32 | low_cycles)
        self.drained = True

    def configure(self, subband0=None, subband1=None, lam=None, pinit=None):
        """Register setup after a reset, then the preamble that the block drops."""
        if pinit is not None:
            self.write(sm.ADDR_P_INIT, pinit)
        if lam is not None:
            self.write(sm.ADDR_LAMBDA, lam)
        if subband0 is not None:
            self.write(sm.ADDR_SUBBAND0, subband0[0] | subband0[1] << 16)
        if subband1 is not None:
            self.write(sm.ADDR_SUBBAND1, subband1[0] | subband1[1] << 16)
        tag = sm.make_tag(0, 0, 0, 15)
        self.pair([(0, 0)] * 8, [(0, 0)] * 2, tag, 1)

    # Output
    def finish(self, directory):
        self.wait()
        self.inputs.append(KIND_END << 280)
        self.expected.append(KIND_END << 152)
        assert len(self.inputs) <= INPUT_LIMIT, f"{self.name}: {len(self.inputs)} input records"
        assert len(self.expected) <= EXPECTED_LIMIT, \
            f"{self.name}: {len(self.expected)} expected records"

        updates = sum(1 for kind, _ in self.model.handled if kind == "update")
        header = [f"// Generated by model/gen_cases.py (case {self.name}), do not edit",
                  f"// {self.description}"]
        paths = []
        for suffix, records, bits in (("in", self.inputs, INPUT_BITS),
                                      ("exp", self.expected, EXPECTED_BITS)):
            path = os.path.join(directory, f"{self.name}.{suffix}.hex")
            digits = bits // 4
            with open(path, "w") as handle:
                handle.write("\n".join(header) + "\n")
                handle.write(f"// {len(records)} records of {bits} bits\n")
                for record in records:
                    handle.write(f"{record:0{digits}x}\n")
            paths.append(path)

        if self.channels is not None:
            path = os.path.join(directory, f"{self.name}.channel.hex")
            with open(path, "w") as handle:
                handle.write(header[0] + "\n")
                handle.write(f"// Channel of contexts 0 to {len(self.channels) - 1}, "
                             "w packing, F = 13, one context a line\n")
                for channel in self.channels:
                    handle.write(f"{sm.pack_w(channel):0128x}\n")
            paths.append(path)
        return updates, paths


# ------------------------------------------------------------
# Source orders
# ------------------------------------------------------------

def interleaved(first, last):
    """(rb, pair) in bank-interleaved order over groups of four RBs."""
    order = []
    for group in range(first, last + 1, 4):
        rbs = list(range(group, min(group + 4, last + 1)))
        for pair in range(6):
            for rb in rbs:
                order.append((rb, pair))
    return order


def ascending(first, last):
    return [(rb, pair) for rb in range(first, last + 1) for pair in range(6)]


def full_rank_symbol(case, stimulus, symbol, items, skip=(), actions=None):
    """items: list of (carrier, rb, pair). skip: indices left out of the
    regressor stream ("reg") or the observation stream ("obs"). actions:
    calls made before the item of the given index."""
    actions = actions or {}
    for index, (carrier, rb, pair) in enumerate(items):
        if index in actions:
            actions[index]()
        tag = sm.make_tag(carrier, rb, pair, symbol)
        last = index == len(items) - 1
        x = quantize(stimulus.full_rank())
        d = stimulus.observe((carrier, rb), x)
        if ("reg", index) not in skip:
            case.reg(x, tag, last)
        if ("obs", index) not in skip:
            case.obs(d, tag, last)


# ------------------------------------------------------------
# Cases
# ------------------------------------------------------------

def case_workload():
    case = Case("workload", "one symbol of 1536 updates, 256 contexts, bank-interleaved order")
    stimulus = Stimulus(11)
    subbands = [(10, 137), (100, 227)]
    case.configure(subband0=subbands[0], subband1=subbands[1])
    items = [(carrier, rb, pair) for carrier in range(2)
             for (rb, pair) in interleaved(*subbands[carrier])]
    full_rank_symbol(case, stimulus, 0, items)
    for ctx in (0, 1, 130, 255):
        case.readout(ctx, 0)
        case.readout(ctx, 1)
    case.read(sm.ADDR_ERR_COUNT)
    case.read(sm.ADDR_STATUS)
    return case


def case_ascending():
    case = Case("ascending", "12 RBs in ascending subcarrier order, six updates per RB back to back")
    stimulus = Stimulus(12)
    case.configure(subband0=(0, 11))
    items = [(0, rb, pair) for (rb, pair) in ascending(0, 11)]
    full_rank_symbol(case, stimulus, 0, items)
    case.readout(5, 0)
    case.readout(5, 1)
    return case


def bound_and_limits(case, stimulus, symbol):
    """Carrier 1 RBs 0 to 7 (contexts 128 to 135, two in each bank), two symbols
    from the given one.  RBs 0 to 3 start with a weak regressor, so that s < f on
    a fresh P and the trace bound fires, then take full-rank ones, on which it
    does not.  RBs 4 to 7 get a weak regressor against observations near full
    scale, so that real and imaginary parts saturate at both limits."""
    case.write(sm.ADDR_SUBBAND1, 0 | 7 << 16)
    case.pair([(0, 0)] * 8, [(0, 0)] * 2, sm.make_tag(0, 100, 0, symbol), 1)

    weak = [(400, -300), (0, 0), (0, 0), (250, 100), (0, 0), (0, 0), (0, 0), (-150, 200)]
    strong = [[(-32000, 20000), (32000, -25000)], [(20000, -32000), (-25000, 32000)],
              [(-32000, -32000), (32000, 32000)], [(32000, -32000), (-32000, 32000)]]
    order = interleaved(0, 7)
    for step in range(2):
        for index, (rb, pair) in enumerate(order):
            tag = sm.make_tag(1, rb, pair, symbol + 1 + step)
            last = index == len(order) - 1
            if rb < 4 and step == 0 and pair == 0:
                x = weak[rb:] + weak[:rb]
                d = stimulus.observe((1, rb), x)
            elif rb < 4:
                x = quantize(stimulus.full_rank())
                d = stimulus.observe((1, rb), x)
            else:
                x = [(0, 0)] * 8
                x[rb - 4] = (1200, -700)
                x[(rb - 2) % 8] = (300, 0)
                d = strong[rb - 4]
            case.pair(x, d, tag, last)
    case.readout(130, 0)
    case.readout(133, 1)



def forgetting_scalar(s, lam):
    """C of steps 4 and 5 for s >= 0."""
    r = sm.recip(min(lam + s, sm.MASK32))
    f = 65536 - lam
    b = min(s + f, sm.MASK32)
    kb = sm.clz32(b)
    rho = sm.clamp(((s - f) << kb) * sm.mrecip((b << kb) & sm.MASK32) >> 40, -32767, 32767)
    return (r * rho) >> 15


def x_for_pi(pi, pinit):
    """Lowest and highest x >= 0 with (pinit * x + 2^12) >>> 13 == pi."""
    low = -(-(pi * 8192 - 4096) // pinit)
    high = ((pi + 1) * 8192 - 4097) // pinit
    return max(low, 0), min(high, 32767)


def tied_regressor(lam, rng):
    """x, D and m for an update of a stored P = D I under P_INIT = D + m at which
    the trace bound holds with equality: (C * N) >>> 43 equals TP - 8 (D + m),
    and the low 43 bits of C * N are below 2^16, so that the compare depends on
    the carries through the whole product.  C < 0 needs s < f."""
    for s in range(65536 - lam):
        c = forgetting_scalar(s, lam)
        if c >= 0:
            continue
        for m in range(1, 5):
            limit = -8 * m << 43
            norm = limit // c
            if norm <= 0 or not 0 <= norm * c - limit < 1 << 16:
                continue
            # The low part N * (C mod 2^16) must carry into bit 16, so that
            # its carry decides the compare.
            if not norm * (c & 0xFFFF) >> 16 & 1:
                continue
            pinit = round(16 * norm / max(s, 1))
            if not 1 <= pinit <= sm.P_INIT_MAX - m:
                continue
            x = realize_norm(norm, s, pinit, rng)
            if x is not None:
                return x, pinit, m
    raise AssertionError("no regressor meets the trace bound with equality")


def realize_norm(norm, s, pinit, rng, tries=3000):
    """16 parts x >= 0 with sum(pi^2) == norm and sum(x pi) >>> 9 == s, pi as on P = pinit I."""
    for _ in range(tries):
        pis = []
        rest = norm
        for k in range(14):
            pi = min(int(math.isqrt(rest // (16 - k)) * rng.uniform(0.6, 1.2)), math.isqrt(rest))
            pis.append(pi)
            rest -= pi * pi
        last = next(((a, math.isqrt(rest - a * a)) for a in range(math.isqrt(rest), -1, -1)
                     if math.isqrt(rest - a * a) ** 2 == rest - a * a), None)
        if last is None:
            continue
        pis += list(last)
        ranges = [x_for_pi(pi, pinit) for pi in pis]
        if any(low > high for low, high in ranges):
            continue
        xs = [low for low, _ in ranges]
        total = sum(x * pi for x, pi in zip(xs, pis))
        for i in sorted(range(16), key=lambda i: -pis[i]):
            if total >= 512 * s or pis[i] == 0:
                continue
            step = min(ranges[i][1] - ranges[i][0], -(-(512 * s - total) // pis[i]))
            xs[i] += step
            total += step * pis[i]
            if total > 512 * s + 511:
                xs[i] -= 1
                total -= pis[i]
        if 512 * s <= total <= 512 * s + 511:
            return [(xs[2 * i], xs[2 * i + 1]) for i in range(8)]
    return None


def trace_tie(case, stimulus, symbol):
    """Carrier 1 RBs 8 to 11 (contexts 136 to 139, one in each bank) at lambda
    0.5: an update with x = 0 leaves P = D I, P_INIT is raised to D + m, and the
    next update meets the trace bound with equality, so C is kept.  Full-rank
    updates after it show the new P in the weights.  The last symbol spaces
    its pairs 34 to 58 cycles apart."""
    x_tie, pinit, m = tied_regressor(0x8001, random.Random(7))
    case.write(sm.ADDR_P_INIT, pinit)
    case.write(sm.ADDR_LAMBDA, 0x8001)
    case.write(sm.ADDR_SUBBAND1, 0 | 15 << 16)
    case.pair([(0, 0)] * 8, [(0, 0)] * 2, sm.make_tag(0, 100, 0, symbol), 1)

    rbs = range(8, 12)
    for rb in rbs:
        x = [(0, 0)] * 8
        case.pair(x, stimulus.observe((1, rb), x), sm.make_tag(1, rb, 0, symbol + 1), rb == 11)
    case.wait()
    case.write(sm.ADDR_P_INIT, pinit + m)
    first = len(case.model.updates)
    items = [(rb, pair) for pair in range(2) for rb in rbs]
    for index, (rb, pair) in enumerate(items):
        x = x_tie if pair == 0 else quantize(stimulus.full_rank())
        case.pair(x, stimulus.observe((1, rb), x), sm.make_tag(1, rb, pair, symbol + 2),
                  index == len(items) - 1)

    # Pairs on the four banks in turn, each handshake 34 to 58 cycles after
    # the last, so that errors meet the beat writes of the update before.
    for gap in range(34, 59):
        rb = 8 + gap % 4
        x = quantize(stimulus.full_rank())
        tag = sm.make_tag(1, rb, (gap - 34) // 4 % 6, symbol + 3)
        case.pair(x, stimulus.observe((1, rb), x), tag, gap == 58)
        case.pause(gap)

    for update in case.model.updates[first:first + 4]:
        result = update.result
        norm = sum(re * re + im * im for re, im in result.pi)
        assert not result.trace_rule and (result.c * norm) >> 43 == -8 * m \
            and (result.c * norm) % (1 << 43) < 1 << 16, "x0_rank1: trace bound not met with equality"

def case_x0_rank1():
    case = Case("x0_rank1", "contexts 0 and 1 with x = 0, contexts 2 and 3 with rank-1 x, "
                "504 updates each, then on carrier 1 the trace bound firing on weak regressors, "
                "saturating weights and the trace bound met with equality")
    stimulus = Stimulus(13)
    case.configure(subband0=(0, 3), pinit=4095)
    order = interleaved(0, 3)
    for symbol in range(84):
        for index, (rb, pair) in enumerate(order):
            tag = sm.make_tag(0, rb, pair, symbol)
            last = index == len(order) - 1
            if rb < 2:
                x = [(0, 0)] * 8
                d = quantize(stimulus.gaussian(2, stimulus.tap_power * CHANNEL_POWER))
            else:
                x = quantize(stimulus.one_layer(rb))
                d = stimulus.observe(rb, x)
            case.pair(x, d, tag, last)
    for ctx in range(4):
        case.readout(ctx, 0)
        case.readout(ctx, 1)
    bound_and_limits(case, stimulus, 84)
    trace_tie(case, stimulus, 87)

    fired = [u.ctx for u in case.model.updates if u.result.trace_rule]
    saturated = {(part, tap[part]) for u in case.model.updates if 132 <= u.ctx < 136
                 for chain in u.w for tap in chain for part in range(2) if tap[part] in (-32768, 32767)}
    assert set(fired) >= {128, 129, 130, 131}, f"x0_rank1: trace bound fired on {sorted(set(fired))}"
    assert len(saturated) == 4, f"x0_rank1: weights saturated at {sorted(saturated)} (part, value)"
    return case


def case_lambda_change():
    case = Case("lambda_change", "lambda and the carrier 1 range changed in mid-traffic, "
                "rejected writes")
    stimulus = Stimulus(14)
    case.configure(subband0=(20, 27), subband1=(40, 47))
    items = ([(0, rb, pair) for (rb, pair) in interleaved(20, 27)]
             + [(1, rb, pair) for (rb, pair) in interleaved(40, 51)])

    def reject_and_lambda():
        case.write(sm.ADDR_LAMBDA, 0x8000)
        case.write(sm.ADDR_SUBBAND1, 40 | 168 << 16)
        case.write(sm.ADDR_P_INIT, 0)
        case.write(sm.ADDR_P_INIT, 4096)
        case.write(sm.ADDR_LAMBDA, 0xF333)
        case.read(sm.ADDR_LAMBDA)

    def move_range():
        case.write(sm.ADDR_SUBBAND0, 20 | 27 << 16)
        case.write(sm.ADDR_SUBBAND1, 44 | 51 << 16)
        case.read(sm.ADDR_SUBBAND1)

    def lambda_back():
        case.write(sm.ADDR_LAMBDA, 0xFD71)

    actions = {1: {40: reject_and_lambda}, 3: {61: move_range}, 5: {90: lambda_back}}
    for symbol in range(7):
        full_rank_symbol(case, stimulus, symbol, items, actions=actions.get(symbol))
    for ctx in (0, 128, 131):
        case.readout(ctx, 0)
        case.readout(ctx, 1)
    return case


def case_ctx_reset():
    case = Case("ctx_reset", "context reset of one and of all contexts in mid-traffic, "
                "P_INIT change, core reset")
    stimulus = Stimulus(15)
    case.configure(subband0=(0, 15))
    order = [(0, rb, pair) for (rb, pair) in interleaved(0, 15)]

    def reset_one():
        case.wait()
        case.write(sm.ADDR_CTX_RESET, 5)
        case.readout(5, 0)
        case.readout(5, 1)

    def reset_nine():
        case.write(sm.ADDR_CTX_RESET, 9)

    def reset_all():
        case.wait()
        case.write(sm.ADDR_P_INIT, 0x0200)
        case.write(sm.ADDR_CTX_RESET, 1 << 8)
        case.readout(12, 0)

    full_rank_symbol(case, stimulus, 0, order)
    full_rank_symbol(case, stimulus, 1, order)
    full_rank_symbol(case, stimulus, 2, order, actions={30: reset_one})
    full_rank_symbol(case, stimulus, 3, order, actions={80: reset_nine})
    full_rank_symbol(case, stimulus, 4, order, actions={50: reset_all})
    full_rank_symbol(case, stimulus, 5, order)
    case.readout(5, 1)

    case.reset()
    case.read(sm.ADDR_STATUS)
    case.read(sm.ADDR_LAMBDA)
    case.configure(subband0=(0, 15))
    full_rank_symbol(case, stimulus, 6, order)
    full_rank_symbol(case, stimulus, 7, order)
    case.readout(5, 0)
    case.readout(5, 1)
    return case


def case_oos_mismatch():
    case = Case("oos_mismatch", "out-of-subband RBs, a lost regressor and two symbol slips")
    stimulus = Stimulus(16)
    case.configure(subband0=(100, 107))
    items = ([(0, rb, pair) for (rb, pair) in interleaved(96, 111)]
             + [(1, rb, pair) for (rb, pair) in interleaved(0, 3)])
    lost = 37

    full_rank_symbol(case, stimulus, 0, items)
    full_rank_symbol(case, stimulus, 1, items)
    full_rank_symbol(case, stimulus, 2, items, skip={("reg", lost)})
    full_rank_symbol(case, stimulus, 3, items)
    full_rank_symbol(case, stimulus, 4, items, skip={("obs", i) for i in range(len(items))})
    full_rank_symbol(case, stimulus, 5, items)
    full_rank_symbol(case, stimulus, 6, items, skip={("reg", i) for i in range(len(items))})
    full_rank_symbol(case, stimulus, 7, items)

    case.wait()
    case.read(sm.ADDR_ERR_COUNT)
    case.read(sm.ADDR_STATUS)
    case.write(sm.ADDR_STATUS, 0x3)
    case.read(sm.ADDR_STATUS)
    case.write(sm.ADDR_ERR_COUNT, 0)
    case.read(sm.ADDR_ERR_COUNT)
    case.read(0x028)
    case.write(0x02C, 1)
    case.read(sm.ADDR_ID)
    for ctx in (0, 4):
        case.readout(ctx, 0)
        case.readout(ctx, 1)
    return case


def case_leakage_step():
    case = Case("leakage_step", "one-layer traffic on four contexts at lambda 0.95, 1002 updates "
                "each, channel step after 600")
    stimulus = Stimulus(17)
    case.configure(subband0=(0, 3), pinit=4095, lam=0xF333)
    order = interleaved(0, 3)
    for symbol in range(167):
        if symbol == 100:
            for rb in range(4):
                stimulus.step(rb)
        for index, (rb, pair) in enumerate(order):
            x = quantize(stimulus.one_layer(rb))
            case.pair(x, stimulus.observe(rb, x), sm.make_tag(0, rb, pair, symbol % 16),
                      index == len(order) - 1)
    for ctx in range(4):
        case.readout(ctx, 0)
        case.readout(ctx, 1)

    errors = [u.errors for u in case.model.updates]
    for label, start in (("before the step", 2200), ("after the step", len(errors) - 200)):
        power = np.mean([abs(complex(*e)) ** 2 for pair in errors[start:start + 200] for e in pair])
        ratio = 10 * np.log10(power / FULL_SCALE ** 2 / stimulus.noise_power)
        print(f"leakage_step: a priori error {ratio:.2f} dB over the noise floor {label}")
    return case


def case_restart():
    """Contexts 0 to 3, one in each bank, at lambda 0xFFFF with one-layer
    regressors near full scale.  P shrinks along the excited direction to the
    resolution of its entries, where rounding makes it indefinite, s falls
    below 0 and the update restarts the context.  P_INIT is raised first, so
    that the restart writes the D of its own issue.  P and w of each context
    are read right after its first restart, before its next update."""
    case = Case("restart", "one-layer regressors near full scale at lambda 0xFFFF until s < 0 "
                "restarts each of four contexts, readouts right after each restart")
    stimulus = Stimulus(18, level_db=-1.0)
    case.configure(subband0=(0, 3), lam=0xFFFF)
    order = interleaved(0, 3)
    restarted = set()
    symbol = 0
    while len(restarted) < 4:
        assert symbol < 40, f"restart: contexts {sorted(restarted)} restarted after {symbol} symbols"
        if symbol == 1:
            case.wait()
            case.write(sm.ADDR_P_INIT, 0x0180)
        for index, (rb, pair) in enumerate(order):
            x = quantize(stimulus.one_layer(rb))
            case.pair(x, stimulus.observe(rb, x), sm.make_tag(0, rb, pair, symbol % 16),
                      index == len(order) - 1)
            update = case.model.updates[-1]
            if update.result.restart and update.ctx not in restarted:
                restarted.add(update.ctx)
                case.readout(update.ctx, 0)
                case.readout(update.ctx, 1)
        symbol += 1

    # One more symbol updates the restarted contexts from the written D I.
    for index, (rb, pair) in enumerate(order):
        x = quantize(stimulus.one_layer(rb))
        case.pair(x, stimulus.observe(rb, x), sm.make_tag(0, rb, pair, symbol % 16),
                  index == len(order) - 1)
    for ctx in range(4):
        case.readout(ctx, 0)
    return case


# Regressor parts within +-12,000 and channel parts within +-0.25 (2048 at
# F = 13). The sum of a chain's channel parts is held to 32767 * 8192 / 12000,
# so that no observation clips.
REGRESSOR_LIMIT = 12000
CHANNEL_PART_LIMIT = 2048
CHANNEL_SUM_LIMIT = 32767 * 8192 // REGRESSOR_LIMIT


def bounded_channel(rng):
    """Two chains of eight taps at F = 13, as w[chain][tap] = (re, im)."""
    while True:
        parts = rng.integers(-CHANNEL_PART_LIMIT, CHANNEL_PART_LIMIT + 1, size=(2, 8, 2))
        if np.abs(parts).sum(axis=(1, 2)).max() <= CHANNEL_SUM_LIMIT:
            return [[(int(re), int(im)) for re, im in chain] for chain in parts]


def exact_observation(channel, x):
    """d_j = h_j^H x rounded to F = 15, with h at F = 13."""
    d = []
    for chain in channel:
        re = sum(hr * xr + hm * xm for (hr, hm), (xr, xm) in zip(chain, x))
        im = sum(hr * xm - hm * xr for (hr, hm), (xr, xm) in zip(chain, x))
        d.append(((re + 4096) >> 13, (im + 4096) >> 13))
    return d


def weight_distance(w, channel):
    """rms and worst distance of w from the channel, in LSB at F = 13."""
    distances = [w[chain][tap][part] - channel[chain][tap][part]
                 for chain in range(2) for tap in range(8) for part in range(2)]
    rms = math.sqrt(sum(value * value for value in distances) / len(distances))
    return rms, max(abs(value) for value in distances)


def case_interleaved():
    """Contexts 0 to 3 (RBs 10 to 13 of carrier 0, one in each bank) in the
    bank-interleaved order for 60 symbols at lambda 0.9375, with observations
    that are the channel's output rounded and nothing else.  The testbench
    reads the channel from NAME.channel.hex and bounds the distance of each
    context's w readout from it, which a dither that gives each context a
    fixed part of the LSB in this order would miss by tens of LSB."""
    case = Case("interleaved", "contexts 0 to 3, one in each bank, 360 noise-free updates each "
                "in bank-interleaved order at lambda 0.9375, w readouts against the channel")
    rng = np.random.default_rng(20)
    case.configure(subband0=(10, 137), subband1=(145, 272), lam=0xF000, pinit=2048)
    channels = [bounded_channel(rng) for _ in range(4)]
    order = interleaved(10, 13)
    for symbol in range(60):
        for index, (rb, pair) in enumerate(order):
            x = [(int(re), int(im))
                 for re, im in rng.integers(-REGRESSOR_LIMIT, REGRESSOR_LIMIT + 1, size=(8, 2))]
            case.pair(x, exact_observation(channels[rb - 10], x),
                      sm.make_tag(0, rb, pair, symbol % 16), index == len(order) - 1)
    for ctx in range(4):
        case.readout(ctx, 1)
    case.channels = channels

    for ctx in range(4):
        rms, worst = weight_distance(case.model.w_store[ctx], channels[ctx])
        print(f"interleaved: context {ctx} w {rms:.2f} LSB rms, worst {worst} LSB from the channel")
    return case


def one_stream_symbol(case, stimulus, stream, symbol, order):
    """A symbol on the regressor or the observation stream alone."""
    for index, (rb, pair) in enumerate(order):
        tag = sm.make_tag(0, rb, pair, symbol)
        last = index == len(order) - 1
        x = quantize(stimulus.full_rank())
        if stream == "reg":
            case.reg(x, tag, last)
        else:
            case.obs(stimulus.observe((0, rb), x), tag, last)


def case_symbol_slip():
    """Slips of 8 and of 7 symbols, on both sides of the rule that symbols 8
    apart count the regressors as older.  Symbol numbers 8 apart: the 8
    symbols of regressors in between are dropped.  Regressors 7 ahead, across
    the wrap of the symbol number: 7 symbols of observations are dropped."""
    case = Case("symbol_slip", "symbol numbers 8 apart and regressors 7 symbols ahead")
    stimulus = Stimulus(19)
    case.configure(subband0=(0, 3))
    order = [(0, rb, pair) for (rb, pair) in interleaved(0, 3)]
    items = [(rb, pair) for (_, rb, pair) in order]

    full_rank_symbol(case, stimulus, 0, order)
    for symbol in range(1, 9):
        one_stream_symbol(case, stimulus, "reg", symbol, items)
    full_rank_symbol(case, stimulus, 9, order)

    for symbol in range(10, 17):
        one_stream_symbol(case, stimulus, "obs", symbol % 16, items)
    full_rank_symbol(case, stimulus, 1, order)

    case.wait()
    case.read(sm.ADDR_ERR_COUNT)
    case.read(sm.ADDR_STATUS)
    for ctx in (1, 2):
        case.readout(ctx, 1)
    assert case.model.err_count == 15, f"symbol_slip: {case.model.err_count} mismatches"
    return case


CASES = [case_workload, case_ascending, case_x0_rank1, case_lambda_change,
         case_ctx_reset, case_oos_mismatch, case_leakage_step, case_restart,
         case_symbol_slip, case_interleaved]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    print(f"{'case':<14} {'updates':>7} {'records in':>10} {'records exp':>11} {'bytes':>9}")
    for build in CASES:
        case = build()
        updates, paths = case.finish(args.out)
        size = sum(os.path.getsize(path) for path in paths)
        print(f"{case.name:<14} {updates:7d} {len(case.inputs):10d} {len(case.expected):11d} "
              f"{size:9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
