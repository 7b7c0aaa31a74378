# ============================================================
# converge.py
# Convergence of the fixed-point update on leakage channels
# ============================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as sm  # noqa: E402

FULL_SCALE = 32768
WINDOW = 50

# Leakage 6 dB below the regressor tap level keeps d clear of clipping.
CHANNEL_POWER = 0.25


def complex_gaussian(rng, shape, power):
    return np.sqrt(power / 2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def quantize(values):
    re = np.clip(np.rint(values.real * FULL_SCALE), -32768, 32767).astype(np.int64)
    im = np.clip(np.rint(values.imag * FULL_SCALE), -32768, 32767).astype(np.int64)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def as_complex(pairs, scale):
    return np.array([complex(re, im) for (re, im) in pairs]) / scale


class Scenario:
    def __init__(self, name, lam, layers, updates, contexts, figures,
                 level_db=-9.0, snr_db=40.0, pinit=4095, step_at=None, seed=1):
        self.name = name
        self.lam = lam
        self.layers = layers
        self.updates = updates
        self.contexts = contexts
        self.figures = figures
        self.level_db = level_db
        self.snr_db = snr_db
        self.pinit = pinit
        self.step_at = step_at
        self.seed = seed


def context_order(contexts, updates, order):
    """(context, update number) in the order the block sees them. 'serial'
    runs each context's updates back to back; 'interface' is the stream order
    of the interface specification: each group of four consecutive contexts
    (one in each bank) takes one update of each context in turn, six updates
    (one symbol) a context, then the next group."""
    if order == "serial":
        return [(ctx, k) for ctx in range(contexts) for k in range(updates)]
    steps = []
    for start in range(0, updates, 6):
        for group in range(0, contexts, 4):
            for k in range(start, min(start + 6, updates)):
                for ctx in range(group, min(group + 4, contexts)):
                    steps.append((ctx, k))
    return steps


def run(scenario, order):
    """A priori error power over the noise floor, per update and context,
    for the fixed-point model and for the same recursion in floating point.
    The stimulus of each context is drawn context by context in both orders,
    so the two orders differ only in the order of the updates."""
    rng = np.random.default_rng(scenario.seed)
    model = sm.SicModel()
    model.pinit = scenario.pinit
    lam = scenario.lam / 65536
    forget = 1 - lam
    pinit = scenario.pinit / 256
    tap_power = 10 ** (scenario.level_db / 10)
    noise_power = tap_power * CHANNEL_POWER * 10 ** (-scenario.snr_db / 10)

    shape = (scenario.contexts, scenario.updates)
    fixed = np.zeros(shape)
    ideal = np.zeros(shape)
    restarts = 0
    trace_rules = 0

    stimulus = []
    for ctx in range(scenario.contexts):
        channel = complex_gaussian(rng, (2, 8), CHANNEL_POWER / 8)
        stepped = complex_gaussian(rng, (2, 8), CHANNEL_POWER / 8)
        precoder = np.exp(2j * np.pi * rng.random((8, scenario.layers)))
        items = []
        for k in range(scenario.updates):
            truth = channel
            if scenario.step_at is not None and k >= scenario.step_at:
                truth = stepped
            if scenario.layers == 8:
                x = complex_gaussian(rng, 8, tap_power)
            else:
                x = precoder @ complex_gaussian(rng, scenario.layers, tap_power / scenario.layers)
            x_raw = quantize(x)
            x_q = as_complex(x_raw, FULL_SCALE)
            d = np.conj(truth) @ x_q + complex_gaussian(rng, 2, noise_power)
            d_raw = quantize(d)
            items.append((x_raw, x_q, d_raw, as_complex(d_raw, FULL_SCALE)))
        stimulus.append(items)

    p = [pinit * np.eye(8, dtype=complex) for _ in range(scenario.contexts)]
    w = [np.zeros((2, 8), dtype=complex) for _ in range(scenario.contexts)]

    for ctx, k in context_order(scenario.contexts, scenario.updates, order):
        x_raw, x_q, d_raw, d_q = stimulus[ctx][k]

        # Fixed point, with the tag of update k of an RB: pair k mod 6,
        # symbol number k / 6 mod 16
        tag = sm.make_tag(0, ctx, k % 6, (k // 6) % 16)
        model.update(ctx, x_raw, d_raw, scenario.lam, tag)
        update = model.updates.pop()
        model.beats.clear()
        restarts += update.result.restart
        trace_rules += update.result.trace_rule
        error = as_complex(update.errors, FULL_SCALE)
        fixed[ctx, k] = np.mean(np.abs(error) ** 2) / noise_power

        # Floating point
        pc = p[ctx]
        pi = pc @ x_q
        s = np.real(np.conj(x_q) @ pi)
        r = 1 / (lam + s)
        error = d_q - np.conj(w[ctx]) @ x_q
        c = r * (s - forget) / (s + forget)
        if np.real(np.trace(pc)) - c * np.sum(np.abs(pi) ** 2) > 8 * pinit:
            c = r
        p[ctx] = pc - c * np.outer(pi, np.conj(pi))
        w[ctx] = w[ctx] + pi[None, :] * (r * np.conj(error))[:, None]
        ideal[ctx, k] = np.mean(np.abs(error) ** 2) / noise_power

    return fixed, ideal, restarts, trace_rules


def db(value):
    return 10 * np.log10(max(value, 1e-30))


def window_db(values, start):
    return db(float(np.mean(values[:, start:start + WINDOW])))


SCENARIOS = [
    Scenario("full rank, lambda 0.99", 0xFD71, 8, 600, 8, [(200, 3.0), (500, 1.0)]),
    Scenario("full rank, lambda 0.95", 0xF333, 8, 600, 8, [(200, 3.0), (500, 1.0)]),
    Scenario("one layer, lambda 0.99", 0xFD71, 1, 600, 8, [(200, 2.0), (500, 2.0)]),
    Scenario("one layer, lambda 0.95", 0xF333, 1, 600, 8, [(200, 2.0), (500, 2.0)]),
    Scenario("one layer step at 2000, lambda 0.99", 0xFD71, 1, 3000, 4,
             [(1900, 2.0), (2900, 3.0)], step_at=2000),
    Scenario("one layer step at 2000, lambda 0.95", 0xF333, 1, 3000, 4,
             [(1900, 3.0), (2400, 3.0)], step_at=2000),
    Scenario("full rank, -18 dBFS", 0xFD71, 8, 600, 8, [], level_db=-18.0),
    # Eight contexts in each bank: in the interface order each bank's update
    # counter steps by 48 from one symbol of a context to the next.
    Scenario("full rank, lambda 0.99, 32 contexts", 0xFD71, 8, 600, 32, [(200, 3.0), (500, 1.0)]),
]

ORDERS = ["serial", "interface"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--updates", type=int, default=None,
                        help="override the number of updates of every scenario")
    parser.add_argument("--order", choices=ORDERS, action="append",
                        help="run only this order (may be given twice); both by default")
    args = parser.parse_args()
    orders = args.order or ORDERS

    misses = 0
    print("A priori error power over the noise floor (dB), both chains, "
          f"mean over {WINDOW} updates from the given update, over contexts")
    print("x per tap at -9 dBFS unless stated, leakage 6 dB below x, noise 40 dB below the leakage, "
          "D = 4095")
    print("Order serial: each context's updates back to back. Order interface: the stream order "
          "of the interface specification, four contexts (one in each bank) in turn")
    for order in orders:
        for scenario in SCENARIOS:
            if args.updates is not None:
                scenario.updates = args.updates
            fixed, ideal, restarts, trace_rules = run(scenario, order)
            print(f"\n{scenario.name}, order {order}: {scenario.contexts} contexts x {scenario.updates} updates, "
                  f"restarts {restarts}, trace rule {trace_rules}")
            print(f"  {'update':>6}  {'fixed':>7}  {'float':>7}  {'limit':>6}")
            starts = sorted({0, 25, 50, 100, 200, 500} | {start for start, _ in scenario.figures}
                            | set(range(1000, scenario.updates, 500)))
            limits = dict(scenario.figures)
            for start in starts:
                if start + WINDOW > scenario.updates:
                    if start in limits:
                        print(f"  {start:6d}  {'':>7}  {'':>7}  {limits[start]:6.1f}  MISS (not run)")
                        misses += 1
                    continue
                fixed_db = window_db(fixed, start)
                ideal_db = window_db(ideal, start)
                line = f"  {start:6d}  {fixed_db:7.2f}  {ideal_db:7.2f}"
                if start in limits:
                    verdict = "ok" if fixed_db <= limits[start] else "MISS"
                    misses += verdict == "MISS"
                    line += f"  {limits[start]:6.1f}  {verdict}"
                print(line)

    print()
    if misses:
        print(f"CONVERGENCE FAIL: {misses} figures missed")
        return 1
    print("CONVERGENCE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
