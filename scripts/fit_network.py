#!/usr/bin/env python3
# Fit of the pT and impact-parameter network

import argparse
import concurrent.futures
import os
import pathlib
import sys
import time

# Keep BLAS on one thread, because the matrices are small and threads only add overhead
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from otf import network, study, synth, tables  # noqa: E402
from otf.network import HIDDEN, HIDDEN_MAX, HIDDEN_SHIFT, IP_MAX, IP_UNIT, OUTPUT_SHIFT, PT_MAX, PT_UNIT  # noqa: E402

SEED = 20_260_103
MUONS = 100_000
BATCH = 4096
STARTS = 8

# Weights of the loss terms. A shift of 100 cm in d0 looks like the bend of
# a 2 GeV muon, so the hits define the pT of a displaced muon poorly, and
# fitting it blurs the pT of prompt muons. The pT output is therefore fitted
# to prompt muons alone, and the ip output to both kinds.
IP_WEIGHT = 0.003
DISPLACED_PT_WEIGHT = 0.0

# The float network works with inputs in units of 64, hidden outputs from
# 0 to 1 (g / 255) and outputs in pT and ip codes divided by 128 and 16.
# These factors take its weights to the device's scale.
INPUT_SCALE = 64.0
OUTPUT_SCALES = np.array([128.0, 16.0])
ONE = 1 << OUTPUT_SHIFT
FACTORS = [(1 << HIDDEN_SHIFT) * HIDDEN_MAX / INPUT_SCALE,
           (1 << HIDDEN_SHIFT) * HIDDEN_MAX,
           (ONE * OUTPUT_SCALES / HIDDEN_MAX)[:, None],
           ONE * OUTPUT_SCALES]
LIMITS = [127, 32767, 127, 32767]
BOUNDS = [limit / factor for limit, factor in zip(LIMITS, FACTORS)]


def log(text):
    print(f"fit_network: {text}", flush=True)


def targets(muons):
    # Outputs before the floor, so that pT rounds and |d0| truncates
    pt = np.minimum(muons.pt / PT_UNIT, PT_MAX) + 0.5
    ip = np.minimum(np.abs(muons.ip) / IP_UNIT, IP_MAX + 0.99)
    weight = np.where(muons.ip != 0, DISPLACED_PT_WEIGHT, 1.0)
    return pt, ip, weight


def loss_terms(pt_out, ip_out, pt_target, ip_target, weight):
    # Log ratio in pT, through a softplus so that a negative output still
    # has a gradient, and absolute error in ip codes
    soft = np.logaddexp(0.0, pt_out)
    pt_error = np.log(soft + 0.5) - np.log(pt_target + 0.5)
    ip_error = ip_out - ip_target
    loss = np.mean(weight * pt_error ** 2) + IP_WEIGHT * np.mean(ip_error ** 2)
    d_pt = 2 * weight * pt_error / (soft + 0.5) / (1.0 + np.exp(-pt_out)) / len(pt_out)
    d_ip = 2 * IP_WEIGHT * ip_error / len(ip_out)
    return loss, d_pt, d_ip


class Adam:
    def __init__(self, parameters, rates):
        self.rates = list(rates)
        self.first = [np.zeros_like(p) for p in parameters]
        self.second = [np.zeros_like(p) for p in parameters]
        self.step_count = 0

    def step(self, parameters, gradients, beta1=0.9, beta2=0.999, epsilon=1e-8):
        self.step_count += 1
        for p, g, m, v, rate in zip(parameters, gradients, self.first, self.second, self.rates):
            m *= beta1
            m += (1 - beta1) * g
            v *= beta2
            v += (1 - beta2) * g * g
            m_hat = m / (1 - beta1 ** self.step_count)
            v_hat = v / (1 - beta2 ** self.step_count)
            p -= rate * m_hat / (np.sqrt(v_hat) + epsilon)


def float_loss(parameters, x, target):
    u, c, v, e = parameters
    h = np.clip(x @ u.T + c, 0.0, 1.0)
    out = (h @ v.T + e) * OUTPUT_SCALES
    return loss_terms(out[:, 0], out[:, 1], *target)[0]


def float_gradients(parameters, x, target):
    u, c, v, e = parameters
    a = x @ u.T + c
    h = np.clip(a, 0.0, 1.0)
    out = (h @ v.T + e) * OUTPUT_SCALES
    loss, d_pt, d_ip = loss_terms(out[:, 0], out[:, 1], *target)

    # Back through the output layer and the clamp
    d_out = np.stack([d_pt, d_ip], axis=1) * OUTPUT_SCALES
    d_a = (d_out @ v) * ((a > 0.0) & (a < 1.0))
    return loss, [d_a.T @ x, d_a.sum(axis=0), d_out.T @ h, d_out.sum(axis=0)]


def train_float(seed, x, target, steps):
    # Start every neuron active on the average candidate
    rng = np.random.default_rng(seed)
    u = rng.normal(0.0, 0.08, size=(HIDDEN, x.shape[1]))
    c = 0.3 - x.mean(axis=0) @ u.T
    v = rng.normal(0.0, 0.3, size=(2, HIDDEN))
    e = np.array([0.3, 0.3])
    parameters = [u, c, v, e]

    # Keep every weight inside the range that the device can hold
    adam = Adam(parameters, [0.01] * 4)
    for step in range(steps):
        if step == 3 * steps // 5:
            adam.rates = [0.002] * 4
        rows = rng.integers(0, len(x), BATCH)
        adam.step(parameters, float_gradients(parameters, x[rows], [t[rows] for t in target])[1])
        for p, bound in zip(parameters, BOUNDS):
            np.clip(p, -bound, bound, out=p)
    return parameters


def quantized_gradients(parameters, x, target):
    # Forward exactly as the device up to the last shift, backward straight
    # through round and floor
    w1, b1, w2, b2 = (np.rint(p) for p in parameters)
    a = x @ w1.T + b1
    g = np.clip(np.floor(a / (1 << HIDDEN_SHIFT)), 0, HIDDEN_MAX)
    y = g @ w2.T + b2
    pt_out = np.clip(y[:, 0] / ONE, 0, PT_MAX + 0.999)
    ip_out = np.clip(y[:, 1] / ONE, 0, IP_MAX + 0.999)
    loss, d_pt, d_ip = loss_terms(pt_out, ip_out, *target)

    inside = np.stack([(y[:, 0] >= 0) & (y[:, 0] < ONE * (PT_MAX + 1)),
                       (y[:, 1] >= 0) & (y[:, 1] < ONE * (IP_MAX + 1))], axis=1)
    d_y = np.stack([d_pt, d_ip], axis=1) * inside / ONE
    d_a = (d_y @ w2) * ((a >= 0) & (a < (1 << HIDDEN_SHIFT) * (HIDDEN_MAX + 1))) / (1 << HIDDEN_SHIFT)
    return loss, [d_a.T @ x, d_a.sum(axis=0), d_y.T @ g, d_y.sum(axis=0)]


def train_quantized(rng, parameters, x, target, steps, score):
    # Step sizes on the device's scale, small enough that few weights cross
    # a rounding boundary per step. The loss of the rounded network jumps
    # from step to step, so keep the best network that score() finds.
    adam = Adam(parameters, [0.005, 0.5, 0.005, 0.5])
    best = (score(integer_network(parameters)), integer_network(parameters))
    for step in range(1, steps + 1):
        rows = rng.integers(0, len(x), BATCH)
        adam.step(parameters, quantized_gradients(parameters, x[rows], [t[rows] for t in target])[1])
        for p, limit in zip(parameters, LIMITS):
            np.clip(p, -limit - 1, limit, out=p)
        if step % 250 == 0:
            net = integer_network(parameters)
            loss = score(net)
            if loss < best[0]:
                best = (loss, net)
    return best


def integer_network(parameters):
    w1, b1, w2, b2 = (np.rint(p).astype(np.int64) for p in parameters)
    result = network.Network(w1, b1, w2, b2)
    result.check()
    return result


def integer_loss(net, x, muons):
    # Loss of the device's outputs, read at the centre of their codes
    pt_mag, ip = network.evaluate_many(net, x)
    return loss_terms(pt_mag + 0.5, ip + 0.5, *targets(muons))[0]


def subset(muons, rows):
    return synth.Muons(muons.charge[rows], muons.pt[rows], muons.phi0[rows], muons.ip[rows])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", default=str(ROOT / "tests" / "cases" / "tables" / "displaced10.txt"))
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--muons", type=int, default=MUONS, help="muons of each kind, prompt and displaced")
    parser.add_argument("--float-steps", type=int, default=30000)
    parser.add_argument("--quantized-steps", type=int, default=4000)
    parser.add_argument("--jobs", type=int, default=min(STARTS, os.cpu_count() or 1))
    parser.add_argument("--out", help="table file to write, the input by default")
    args = parser.parse_args()
    start = time.time()

    config = tables.load(args.tables)
    if config.network is None:
        raise SystemExit("fit_network: the tables have no displaced triplets")

    # Draw both kinds of muons and find their candidates
    rng = np.random.default_rng(args.seed)
    log(f"drawing {args.muons} prompt and {args.muons} displaced muons, seed {args.seed}")
    features, muons = [], []
    for displaced in (False, True):
        sample = study.draw(rng, args.muons, displaced)
        found = study.classify(config, sample, log=log)
        rows = np.flatnonzero(found.found)
        features.append(found.features[rows])
        muons.append(subset(sample.muons, rows))
    x = np.concatenate(features)
    muons = synth.Muons(*(np.concatenate([getattr(m, name) for m in muons])
                          for name in ("charge", "pt", "phi0", "ip")))

    # Hold a tenth back for validation
    order = rng.permutation(len(x))
    held, train = order[:len(x) // 10], order[len(x) // 10:]
    target = targets(muons)
    train_target = [t[train] for t in target]
    held_target = [t[held] for t in target]
    log(f"{len(train)} candidates to train on, {len(held)} held back")

    # Train from several starts in floating point and keep the best
    seeds = rng.integers(0, 1 << 31, STARTS)
    log(f"training {STARTS} float networks, {args.float_steps} steps each, on {args.jobs} processes")
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(train_float, int(seed), x[train] / INPUT_SCALE, train_target, args.float_steps)
                for seed in seeds]
        starts = [job.result() for job in jobs]
    losses = [float_loss(parameters, x[held] / INPUT_SCALE, held_target) for parameters in starts]
    log("float held-back losses " + " ".join(f"{loss:.4f}" for loss in losses))
    best = starts[int(np.argmin(losses))]

    # Round to the device's scale, then train on with its arithmetic
    held_muons = subset(muons, held)

    def score(net):
        return integer_loss(net, x[held], held_muons)

    parameters = [p * factor for p, factor in zip(best, FACTORS)]
    log(f"rounded network: held-back loss {score(integer_network(parameters)):.4f}")
    _, net = train_quantized(rng, parameters, x[train], train_target, args.quantized_steps, score)
    for name, rows in (("training", train), ("held-back", held)):
        log(f"integer network on {name} candidates: loss {integer_loss(net, x[rows], subset(muons, rows)):.4f}")

    # Rewrite the table file with the weights
    config.network = net
    out = pathlib.Path(args.out or args.tables)
    header = [line[2:].rstrip("\n") for line in open(args.tables)
              if line.startswith("# ") and not line.startswith("# Weights fitted by")]
    header.append(f"Weights fitted by python3 scripts/fit_network.py --seed {args.seed} --muons {args.muons} "
                  f"--float-steps {args.float_steps} --quantized-steps {args.quantized_steps}.")
    tables.save(config, out, header)
    log(f"wrote {out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
