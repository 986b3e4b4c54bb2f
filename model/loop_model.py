#!/usr/bin/env python3
"""Symbol-level model of the timing loop of u_loops with the position correction c.

The figures in the specification's Loops section on renewals of c come from
this model (python3 model/loop_model.py). It follows the update arithmetic of
the Loops section: e = E_t - K x c, I_t -= (e x 2^8) >>> ki,
ratio_offset = I_t >>> 8, phase_step = c x 2^18 - ((e x 2^13) >>> kp), at one
update a symbol. The samples and the detector are modelled at symbol level:

* An update reaches the samples `delay` symbols later (1 to 3).
* The window drifts each symbol by the clock offset that ratio_offset leaves
  and by phase_step (c x 2^18 is c/32 samples a symbol).
* E_t at an update is the drift over the last four symbols in timing-error
  units: a ratio_offset off by one LSB reads as g (15.2 at guard 1/8 in
  full-seg reception, 16/13 of that in one-segment reception, after the
  factor of 16), and c x 2^18 of phase_step as K x c.
* c is imposed: the value that each renewal gives, at the update that takes
  it. The correlator that measures it is not modelled.

It is an estimate: the FFT, the pilots and the correlator are not modelled,
and E_t carries no noise.
"""

import argparse

SYMBOL = {8: 9216, 4: 10240}          # samples a symbol at guard 1/8 and 1/4


def arshift(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def simulate(oneseg, guard, offset, delay, symbols, renewals, kp=5, ki=6,
             first_update=5, start=0.0):
    """Returns a record (symbol, ratio_offset, E_t, c, renewed) per symbol.

    offset: the ratio_offset that cancels the clock offset (LSB).
    renewals: {symbol: c}, c from the update of that symbol on.
    start: ratio_offset before the first update (LSB).
    """
    g = 0.00165 * SYMBOL[guard]        # timing_err per LSB of ratio_offset, full-seg
    k = 432
    if oneseg:
        g *= 16.0 / 13.0
        k = 532

    integrator = int(round(start)) << 8
    c = 0
    phase_step = 0
    applied = []                       # (ratio_offset, phase_step) per symbol
    pending = []                       # updates waiting to reach the samples
    drift = []
    records = []
    ratio = integrator >> 8
    for n in range(symbols):
        # values that reach the samples of this symbol
        while pending and pending[0][0] <= n:
            _, ratio, phase_step = pending.pop(0)
        rate = g * (ratio - offset) + k * phase_step / 2.0 ** 18
        drift.append(rate / 4.0)
        renewed = n in renewals
        if renewed:
            c = renewals[n]
        if n < first_update:
            records.append((n, ratio, None, c, renewed))
            continue
        e_t = int(round(sum(drift[-4:])))
        e = e_t - k * c
        integrator -= arshift(e * 256, ki)
        integrator = max(-(1 << 25), min((1 << 25) - 1, integrator))
        new_ratio = integrator >> 8
        new_step = c * (1 << 18) - arshift(e * (1 << 13), kp)
        pending.append((n + delay, new_ratio, new_step))
        records.append((n, new_ratio, e_t, c, renewed))
    return records


def renewal_move(oneseg, guard, delay, step, offset, settle=40, after=30):
    """ratio_offset with a renewal of c from 0 to `step` at a settled loop,
    less the same loop without it, from the renewal on (LSB)."""
    base = simulate(oneseg, guard, offset, delay, settle + after,
                    renewals={settle: 0}, start=offset)
    moved = simulate(oneseg, guard, offset, delay, settle + after,
                     renewals={settle: step}, start=offset)
    return [m[1] - b[1] for m, b in zip(moved, base)][settle:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trace", action="store_true",
                        help="also print ratio_offset after each update in one-segment reception "
                             "at an offset of -132.3 LSB, with c renewed to 6 at update 14 and to 3 at 30")
    args = parser.parse_args()

    print("Largest move of ratio_offset after a renewal of c, per unit of the change of c,")
    print("default gains, guard 1/8; changes of c -8..8, offsets -60, -130 and -170 LSB")
    print(f"{'mode':9} {'delay':>5} {'LSB per unit':>13} {'updates after the renewal':>26}")
    for oneseg in (False, True):
        for delay in (1, 2, 3):
            largest = 0.0
            updates = set()
            for step in (-8, -6, -3, -1, 1, 2, 3, 4, 6, 8):
                for offset in (-60.0, -130.0, -170.0):
                    moves = renewal_move(oneseg, 8, delay, step, offset)
                    peak = max(range(len(moves)), key=lambda i: abs(moves[i]))
                    largest = max(largest, abs(moves[peak]) / abs(step))
                    updates.add(peak)
            print(f"{'one-seg' if oneseg else 'full-seg':9} {delay:5d} {largest:13.1f} "
                  f"{min(updates):>22d} to {max(updates)}")

    if args.trace:
        for delay in (1, 2, 3):
            records = simulate(True, 8, -132.3, delay, 41, renewals={14: 6, 30: 3})
            print(f"delay {delay}, updates 5 to 40 (* renewal):")
            print(" ".join(f"{r[1]}{'*' if r[4] else ''}" for r in records[5:]))


if __name__ == "__main__":
    main()
