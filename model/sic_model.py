# ============================================================
# sic_model.py
# Bit-exact reference model of Waxahachie-SIC
# ============================================================

TAPS = 8
CHAINS = 2
CONTEXTS = 256
BANKS = 4

MASK32 = (1 << 32) - 1
DITHER_STEP = 40503

# ------------------------------------------------------------
# Register map
# ------------------------------------------------------------

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_LAMBDA = 0x008
ADDR_P_INIT = 0x00C
ADDR_SUBBAND0 = 0x010
ADDR_SUBBAND1 = 0x014
ADDR_CTX_RESET = 0x018
ADDR_READOUT = 0x01C
ADDR_RT_CLEAR = 0x020
ADDR_ERR_COUNT = 0x024
ADDR_RT_BANK = 0x030
ADDR_READ_DATA = 0x080

ID_VALUE = 0x53494301
LAMBDA_RESET = 0xFD71
LAMBDA_MIN = 0x8001
P_INIT_RESET = 0x0100
P_INIT_MAX = 4095
SUBBAND_RESET = (0x1FF, 0)

# Upper-triangle entries in row-major order, the order of the P packing
# and of the dither component index.
TRIANGLE = [(i, j) for i in range(TAPS) for j in range(i, TAPS)]


# ------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------

def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def sat(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat16(value):
    return clamp(value, -32768, 32767)


def clz32(value):
    return 32 - value.bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev4(value):
    return sum(((value >> bit) & 1) << (3 - bit) for bit in range(4))


def dither(tag, m):
    """Dither of part m of an update from its 17-bit tag: the subcarrier pair
    places the six updates of a symbol 1/6 LSB apart, the bit-reversed symbol
    number moves them by 1/96 LSB from symbol to symbol, and m shifts the
    whole set modulo one LSB."""
    pair = tag & 7
    symbol = (tag >> 13) & 15
    base = (2048 * (16 * pair + bitrev4(symbol))) // 3
    return (base + m * DITHER_STEP) & 0xFFFF


# ------------------------------------------------------------
# Reciprocal
# ------------------------------------------------------------

# T[i] = round(2^25 / (513 + 2i)), half up
RECIP_TABLE = [((1 << 26) + (513 + 2 * i)) // (2 * (513 + 2 * i))
               for i in range(256)]


def mrecip(normalized):
    index = (normalized >> 23) & 255
    y0 = RECIP_TABLE[index]
    mantissa = normalized >> 15
    t = (mantissa * y0) >> 16
    u = (1 << 17) - t
    return (y0 * u) >> 8


def recip(den):
    k = clz32(den)
    normalized = (den << k) & MASK32
    y1 = mrecip(normalized)
    return min((y1 << k) >> 8, MASK32)


# ------------------------------------------------------------
# Context state
# ------------------------------------------------------------

def initial_p(pinit):
    """P as a dict {(i, j): (re, im)} over the upper triangle."""
    return {(i, j): ((pinit, 0) if i == j else (0, 0)) for (i, j) in TRIANGLE}


def zero_w():
    return [[(0, 0)] * TAPS for _ in range(CHAINS)]


def p_entry(p, i, j):
    if i <= j:
        return p[(i, j)]
    re, im = p[(j, i)]
    return (re, -im)


# ------------------------------------------------------------
# Matrix bank update
# ------------------------------------------------------------

class BankResult:
    __slots__ = ("pi", "r", "restart", "trace_rule", "s", "c")

    def __init__(self, pi, r, restart, trace_rule, s, c):
        self.pi = pi
        self.r = r
        self.restart = restart
        self.trace_rule = trace_rule
        self.s = s
        self.c = c


def bank_update(p, x, lam, pinit, tag):
    """One UPDATE of a context: returns (new P, BankResult).

    p: upper-triangle dict, x: list of 8 (re, im), lam: L raw,
    pinit: D raw, tag: the update's 17-bit tag.
    """
    # pi = P x
    pi = []
    for i in range(TAPS):
        acc_re = 0
        acc_im = 0
        for j in range(TAPS):
            pr, pm = p_entry(p, i, j)
            xr, xm = x[j]
            acc_re += pr * xr - pm * xm
            acc_im += pr * xm + pm * xr
        pi.append((sat16((acc_re + 4096) >> 13), sat16((acc_im + 4096) >> 13)))

    # s = x^H pi
    big_s = 0
    for i in range(TAPS):
        big_s += x[i][0] * pi[i][0] + x[i][1] * pi[i][1]
    s = big_s >> 9

    if s < 0:
        return initial_p(pinit), BankResult(pi, 0, True, False, s, 0)

    # r = 1 / (lambda + s)
    den = min(lam + s, MASK32)
    r = recip(den)

    # Directional forgetting scalar
    f = 65536 - lam
    a = s - f
    b = min(s + f, MASK32)
    kb = clz32(b)
    bn = (b << kb) & MASK32
    an = a << kb
    yb = mrecip(bn)
    rho = clamp((an * yb) >> 40, -32767, 32767)
    c = (r * rho) >> 15

    # Trace rule
    trace = sum(p[(i, i)][0] for i in range(TAPS))
    norm = sum(pr * pr + pm * pm for (pr, pm) in pi)
    trace_new = trace - ((c * norm) >> 43)
    trace_rule = trace_new > 8 * pinit
    if trace_rule:
        c = r

    # G = c pi
    gain = [(sat((c * pr) >> 25, 24), sat((c * pm) >> 25, 24)) for (pr, pm) in pi]

    # New upper triangle with dithered rounding
    new_p = {}
    m = 0
    for (i, j) in TRIANGLE:
        gr, gm = gain[i]
        pr, pm = pi[j]
        old_re, old_im = p[(i, j)]
        q_re = gr * pr + gm * pm
        e_re = (old_re << 18) - q_re
        new_re = (e_re + (dither(tag, m) << 2)) >> 18
        m += 1
        if i == j:
            new_p[(i, j)] = (clamp(new_re, 1, 32767), 0)
            continue
        q_im = gm * pr - gr * pm
        e_im = (old_im << 18) - q_im
        new_im = (e_im + (dither(tag, m) << 2)) >> 18
        m += 1
        new_p[(i, j)] = (sat16(new_re), sat16(new_im))

    return new_p, BankResult(pi, r, False, trace_rule, s, c)


# ------------------------------------------------------------
# Weight engine
# ------------------------------------------------------------

def weight_error(w, x, d):
    """A priori error e_j = d_j - w_j^H x for both chains."""
    errors = []
    for chain in range(CHAINS):
        acc_re = 0
        acc_im = 0
        for i in range(TAPS):
            wr, wm = w[chain][i]
            xr, xm = x[i]
            acc_re += wr * xr + wm * xm
            acc_im += wr * xm - wm * xr
        dr, dm = d[chain]
        errors.append((sat16(dr - ((acc_re + 4096) >> 13)),
                       sat16(dm - ((acc_im + 4096) >> 13))))
    return errors


def weight_update(w, errors, pi, r, tag):
    """New w with dithered rounding; tag is the update's 17-bit tag."""
    new_w = []
    for chain in range(CHAINS):
        er, em = errors[chain]
        ur = sat((r * er) >> 24, 24)
        um = sat((r * -em) >> 24, 24)
        taps = []
        for i in range(TAPS):
            pr, pm = pi[i]
            wr, wm = w[chain][i]
            m = 2 * (TAPS * chain + i)
            taps.append((sat16(wr + ((pr * ur - pm * um + (dither(tag, m) << 3)) >> 19)),
                         sat16(wm + ((pr * um + pm * ur + (dither(tag, m + 1) << 3)) >> 19))))
        new_w.append(taps)
    return new_w


# ------------------------------------------------------------
# Packing
# ------------------------------------------------------------

def pack_p(p):
    """1024-bit packed P as an int."""
    value = 0
    bit = 0
    for (i, j) in TRIANGLE:
        re, im = p[(i, j)]
        if i == j:
            value |= (re & 0xFFFF) << bit
            bit += 16
        else:
            value |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << bit
            bit += 32
    return value


def pack_complex(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def pack_w(w):
    """512-bit packed w: chain 0 taps 0..7, then chain 1."""
    value = 0
    for chain in range(CHAINS):
        for i in range(TAPS):
            value |= pack_complex(*w[chain][i]) << (32 * (TAPS * chain + i))
    return value


def weight_beats(ctx, w):
    """The four beats of one update: (tdata, tuser, tlast)."""
    packed = pack_w(w)
    return [((packed >> (128 * q)) & ((1 << 128) - 1), (ctx << 2) | q, int(q == 3))
            for q in range(4)]


def unpack_vector(value, count):
    """count complex 16+16 words from an int, I low."""
    return [(to_signed(value >> (32 * i), 16), to_signed(value >> (32 * i + 16), 16))
            for i in range(count)]


# ------------------------------------------------------------
# Tags
# ------------------------------------------------------------

def make_tag(carrier, rb, pair, symbol):
    return (pair & 7) | ((rb & 0x1FF) << 3) | ((carrier & 1) << 12) | ((symbol & 15) << 13)


def tag_fields(tag):
    return {"pair": tag & 7, "rb": (tag >> 3) & 0x1FF,
            "carrier": (tag >> 12) & 1, "symbol": (tag >> 13) & 15}


# ------------------------------------------------------------
# Block model
# ------------------------------------------------------------

class Item:
    __slots__ = ("data", "tag", "last")

    def __init__(self, data, tag, last):
        self.data = data
        self.tag = tag
        self.last = int(bool(last))


class Update:
    """Record of one UPDATE as issued, for analysis."""
    __slots__ = ("ctx", "fresh", "x", "d", "errors", "result", "w")

    def __init__(self, ctx, fresh, x, d, errors, result, w):
        self.ctx = ctx
        self.fresh = fresh
        self.x = x
        self.d = d
        self.errors = errors
        self.result = result
        self.w = w


class SicModel:
    """Port-level behaviour for a stream of items and register accesses.

    Pairs are handled as soon as both heads are present, which equals the
    issue order of the block.  Register accesses apply between items.
    """

    def __init__(self):
        self.p_store = [initial_p(P_INIT_RESET) for _ in range(CONTEXTS)]
        self.w_store = [zero_w() for _ in range(CONTEXTS)]
        self.beats = []
        self.updates = []
        self.handled = []
        self.core_reset()

    # Reset
    def core_reset(self):
        self.lambda_shadow = LAMBDA_RESET
        self.lambda_active = LAMBDA_RESET
        self.pinit = P_INIT_RESET
        self.subband_shadow = [SUBBAND_RESET, SUBBAND_RESET]
        self.subband_active = [SUBBAND_RESET, SUBBAND_RESET]
        self.valid = [False] * CONTEXTS
        self.reg_queue = []
        self.obs_queue = []
        self.drop_reg = True
        self.drop_obs = True
        self.err_count = 0
        self.status_reset_seen = 1
        self.status_mismatch = 0
        self.readout_done = 0
        self.readout_reg = 0
        self.snapshot = [0] * 32

    # Streams
    def push_reg(self, x, tag, last):
        self.reg_queue.append(Item(x, tag, last))
        self.run()

    def push_obs(self, d, tag, last):
        self.obs_queue.append(Item(d, tag, last))
        self.run()

    def pending(self):
        return len(self.reg_queue), len(self.obs_queue)

    def leave_reg(self):
        item = self.reg_queue.pop(0)
        if item.last:
            self.apply_shadow()
        return item

    def leave_obs(self):
        return self.obs_queue.pop(0)

    def count_mismatch(self):
        self.err_count = min(self.err_count + 1, 0xFFFF)
        self.status_mismatch = 1

    def run(self):
        while True:
            if self.drop_reg and self.reg_queue:
                item = self.leave_reg()
                self.handled.append(("drop_reg", item.tag))
                if item.last:
                    self.drop_reg = False
                continue
            if self.drop_obs and self.obs_queue:
                item = self.leave_obs()
                self.handled.append(("drop_obs", item.tag))
                if item.last:
                    self.drop_obs = False
                continue
            if self.drop_reg or self.drop_obs:
                return
            if not (self.reg_queue and self.obs_queue):
                return

            reg_tag = self.reg_queue[0].tag
            obs_tag = self.obs_queue[0].tag
            if reg_tag == obs_tag:
                self.handle_pair()
                continue

            self.count_mismatch()
            reg_symbol = reg_tag >> 13
            obs_symbol = obs_tag >> 13
            if reg_symbol == obs_symbol:
                self.drop_reg = True
                self.drop_obs = True
            elif 1 <= (obs_symbol - reg_symbol) % 16 <= 8:
                # At eight symbols apart the regressor stream counts as older.
                self.drop_reg = True
            else:
                self.drop_obs = True

    def context_of(self, tag):
        fields = tag_fields(tag)
        first, last = self.subband_active[fields["carrier"]]
        if first <= fields["rb"] <= last:
            return 128 * fields["carrier"] + fields["rb"] - first
        return None

    def handle_pair(self):
        ctx = self.context_of(self.reg_queue[0].tag)
        lam = self.lambda_active
        reg = self.leave_reg()
        obs = self.leave_obs()
        if ctx is None:
            self.handled.append(("consume", reg.tag))
            return
        self.handled.append(("update", reg.tag))
        self.update(ctx, reg.data, obs.data, lam, reg.tag)

    def update(self, ctx, x, d, lam, tag):
        fresh = not self.valid[ctx]
        self.valid[ctx] = True

        if fresh:
            p = initial_p(self.pinit)
            w = zero_w()
        else:
            p = self.p_store[ctx]
            w = self.w_store[ctx]

        errors = weight_error(w, x, d)
        new_p, result = bank_update(p, x, lam, self.pinit, tag)
        new_w = weight_update(w, errors, result.pi, result.r, tag)
        self.p_store[ctx] = new_p
        self.w_store[ctx] = new_w
        self.beats.extend(weight_beats(ctx, new_w))
        self.updates.append(Update(ctx, fresh, x, d, errors, result, new_w))

    def apply_shadow(self):
        self.lambda_active = self.lambda_shadow
        for carrier in range(2):
            if self.subband_shadow[carrier] != self.subband_active[carrier]:
                base = 128 * carrier
                for ctx in range(base, base + 128):
                    self.valid[ctx] = False
            self.subband_active[carrier] = self.subband_shadow[carrier]

    # Readout
    def readout(self, ctx, kind):
        if kind == 0:
            p = self.p_store[ctx] if self.valid[ctx] else initial_p(self.pinit)
            packed = pack_p(p)
            words = 32
        else:
            w = self.w_store[ctx] if self.valid[ctx] else zero_w()
            packed = pack_w(w)
            words = 16
        self.snapshot = [(packed >> (32 * k)) & MASK32 if k < words else 0
                         for k in range(32)]
        self.readout_done = 1

    # APB
    def apb_write(self, addr, data):
        """Returns PSLVERR."""
        if addr == ADDR_STATUS:
            if data & 1:
                self.status_reset_seen = 0
            if data & 2:
                self.status_mismatch = 0
            return 0
        if addr == ADDR_LAMBDA:
            value = data & 0xFFFF
            if value < LAMBDA_MIN:
                return 1
            self.lambda_shadow = value
            return 0
        if addr == ADDR_P_INIT:
            value = data & 0xFFFF
            if value == 0 or value > P_INIT_MAX:
                return 1
            self.pinit = value
            return 0
        if addr in (ADDR_SUBBAND0, ADDR_SUBBAND1):
            first = data & 0x1FF
            last = (data >> 16) & 0x1FF
            if last >= first and last - first > 127:
                return 1
            self.subband_shadow[(addr - ADDR_SUBBAND0) >> 2] = (first, last)
            return 0
        if addr == ADDR_CTX_RESET:
            if data >> 8 & 1:
                self.valid = [False] * CONTEXTS
            else:
                self.valid[data & 0xFF] = False
            return 0
        if addr == ADDR_READOUT:
            self.readout_reg = data & 0x1FF
            self.readout_done = 0
            self.readout(data & 0xFF, data >> 8 & 1)
            return 0
        if addr == ADDR_RT_CLEAR:
            return 0
        if addr == ADDR_ERR_COUNT:
            self.err_count = 0
            return 0
        return 1

    def apb_read(self, addr):
        """Returns (PRDATA, PSLVERR)."""
        if addr == ADDR_ID:
            return ID_VALUE, 0
        if addr == ADDR_STATUS:
            return (self.status_reset_seen | self.status_mismatch << 1
                    | self.readout_done << 3), 0
        if addr == ADDR_LAMBDA:
            return self.lambda_shadow, 0
        if addr == ADDR_P_INIT:
            return self.pinit, 0
        if addr in (ADDR_SUBBAND0, ADDR_SUBBAND1):
            first, last = self.subband_shadow[(addr - ADDR_SUBBAND0) >> 2]
            return first | last << 16, 0
        if addr == ADDR_READOUT:
            return self.readout_reg, 0
        if addr == ADDR_ERR_COUNT:
            return self.err_count, 0
        if ADDR_READ_DATA <= addr < ADDR_READ_DATA + 128 and addr % 4 == 0:
            return self.snapshot[(addr - ADDR_READ_DATA) >> 2], 0
        return 0, 1
