#!/usr/bin/env python3
# Fixed-point error against floating-point MMSE

import argparse
import sys

import numpy as np

import zeq_model as model

CHANNEL_RMS = 0.25
SYMBOL_AMPLITUDE = 0.5


def to_code(value):
    re = int(np.clip(np.round(value.real * 32768), -32768, 32767))
    im = int(np.clip(np.round(value.imag * 32768), -32768, 32767))
    return (re, im)


def from_code(code, frac):
    return complex(code[0], code[1]) / (1 << frac)


def trial(rng, noise_var, symbols):
    # Draw one channel and a block of QPSK symbols
    gauss = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    channel = gauss * CHANNEL_RMS / np.sqrt(2)
    codes = [[to_code(channel[r][c]) for c in range(4)] for r in range(4)]
    quantized = np.array([[from_code(codes[r][c], 15) for c in range(4)] for r in range(4)])
    variance = noise_var / 65536
    reference = np.linalg.solve(quantized.conj().T @ quantized + variance * np.eye(4),
                                quantized.conj().T)
    weights = model.WeightSet(codes, noise_var).weights

    # Equalize with both weight sets
    bits = rng.choice([-1, 1], size=(2, 4, symbols))
    sent = (bits[0] + 1j * bits[1]) * SYMBOL_AMPLITUDE / np.sqrt(2)
    noise = rng.normal(size=(4, symbols)) + 1j * rng.normal(size=(4, symbols))
    received = quantized @ sent + np.sqrt(variance / 2) * noise
    fixed_error = 0.0
    mmse_error = 0.0
    power = 0.0
    for n in range(symbols):
        sample = [to_code(v) for v in received[:, n]]
        exact = reference @ np.array([from_code(v, 15) for v in sample])
        fixed = np.array([from_code(v, 15) for v in model.equalize(weights, sample)])
        fixed_error += np.sum(np.abs(fixed - exact) ** 2)
        mmse_error += np.sum(np.abs(exact - sent[:, n]) ** 2)
        power += np.sum(np.abs(sent[:, n]) ** 2)
    return fixed_error, mmse_error, power


def weak_trial(rng, noise_var, rms):
    # Weights of one weak channel against the float MMSE solution of the same quantized H
    gauss = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    codes = [[to_code(v) for v in row] for row in gauss * rms / np.sqrt(2)]
    channel = np.array([[from_code(code, 15) for code in row] for row in codes])
    variance = noise_var / 65536
    gram = channel.conj().T @ channel
    reference = np.linalg.solve(gram + variance * np.eye(4), channel.conj().T)
    fixed = np.array([[from_code(code, model.FRAC_WEIGHT) for code in row]
                      for row in model.WeightSet(codes, noise_var).weights])

    # Output error that the weight error adds, against the MMSE error, for unit-power layers
    difference = fixed - reference
    received = channel @ channel.conj().T + variance * np.eye(4)
    added = np.real(np.trace(difference @ received @ difference.conj().T))
    mmse = np.real(np.trace(variance * np.linalg.inv(gram + variance * np.eye(4))))
    return added, mmse


def weak_channels(rng, trials, limit_db):
    # Use channels on which the noise term dominates H^H H, so that a wrong noise term shows
    print(f"weak channels: {trials} random 4x4 channels per point, fixed-point weights against float "
          f"(H^H H + v I)^-1 H^H, limit {limit_db} dB")
    print(f"{'v':>7} {'NOISE_VAR':>9} {'|H| rms':>8} {'added vs MMSE':>14} {'worst channel':>14}")
    failed = False
    for variance in (0.005, 0.01, 0.02):
        noise_var = int(round(variance * 65536))
        for rms in (0.05, 0.075, 0.1):
            results = np.array([weak_trial(rng, noise_var, rms) for _ in range(trials)])
            total_db = 10 * np.log10(results[:, 0].sum() / results[:, 1].sum())
            worst_db = 10 * np.log10(np.max(results[:, 0] / results[:, 1]))
            print(f"{noise_var / 65536:>7.4f} {noise_var:>9} {rms:>8.3f} {total_db:>11.1f} dB {worst_db:>11.1f} dB")
            if worst_db > limit_db:
                failed = True
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--limit-db", type=float, default=-20.0,
                        help="largest fixed-point error accepted at 20 dB SNR")
    parser.add_argument("--weak-limit-db", type=float, default=-20.0,
                        help="largest output error that the weights may add on a weak channel, against the MMSE error")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    print(f"{args.trials} random 4x4 channels per point, QPSK, channel rms {CHANNEL_RMS}")
    print(f"{'SNR dB':>7} {'NOISE_VAR':>9} {'fixed vs float MMSE':>20} {'float MMSE vs sent':>19}")
    failed = False
    for snr in (10, 20, 30, 40):
        signal = 4 * CHANNEL_RMS ** 2 * SYMBOL_AMPLITUDE ** 2
        noise_var = max(1, int(round(signal / 10 ** (snr / 10) * 65536)))
        totals = np.zeros(3)
        for _ in range(args.trials):
            totals += trial(rng, noise_var, 8)
        fixed_db = 10 * np.log10(totals[0] / totals[2])
        mmse_db = 10 * np.log10(totals[1] / totals[2])
        print(f"{snr:>7} {noise_var:>9} {fixed_db:>17.1f} dB {mmse_db:>16.1f} dB")
        if snr == 20 and fixed_db > args.limit_db:
            failed = True
    if failed:
        print(f"FAIL: fixed-point error at 20 dB SNR is above {args.limit_db} dB")
    if weak_channels(rng, args.trials, args.weak_limit_db):
        print(f"FAIL: on a weak channel the fixed-point weights add more than {args.weak_limit_db} dB of the MMSE error")
        failed = True
    if failed:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
