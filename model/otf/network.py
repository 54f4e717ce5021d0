# pT and impact-parameter network

from dataclasses import dataclass, field

import numpy as np

from .formats import LAYERS

HIDDEN = 7
OUTPUTS = 2
HIDDEN_SHIFT = 7
OUTPUT_SHIFT = 6
HIDDEN_MAX = 255
PT_MAX = 127
IP_MAX = 15

# Register addresses of the weights
ADDRESS_HIDDEN = 0x002000
ADDRESS_OUTPUT = 0x002080
HIDDEN_STRIDE = 16
OUTPUT_STRIDE = 8

# Units of the two outputs
PT_UNIT = 0.5
IP_UNIT = 8.0


@dataclass
class Network:
    w1: np.ndarray = field(default_factory=lambda: np.zeros((HIDDEN, LAYERS), dtype=np.int64))
    b1: np.ndarray = field(default_factory=lambda: np.zeros(HIDDEN, dtype=np.int64))
    w2: np.ndarray = field(default_factory=lambda: np.zeros((OUTPUTS, HIDDEN), dtype=np.int64))
    b2: np.ndarray = field(default_factory=lambda: np.zeros(OUTPUTS, dtype=np.int64))

    def copy(self):
        return Network(self.w1.copy(), self.b1.copy(), self.w2.copy(), self.b2.copy())

    def check(self):
        for name, shape, bits in (("w1", (HIDDEN, LAYERS), 8), ("b1", (HIDDEN,), 16),
                                  ("w2", (OUTPUTS, HIDDEN), 8), ("b2", (OUTPUTS,), 16)):
            value = getattr(self, name)
            if value.shape != shape:
                raise ValueError(f"network {name} must have shape {shape}")
            if value.min() < -(1 << (bits - 1)) or value.max() >= 1 << (bits - 1):
                raise ValueError(f"network {name} outside {bits}-bit signed range")

    def registers(self):
        # Yield (address, value, bits) for every weight register
        for h in range(HIDDEN):
            for layer in range(LAYERS):
                yield ADDRESS_HIDDEN + HIDDEN_STRIDE * h + layer, int(self.w1[h, layer]), 8
            yield ADDRESS_HIDDEN + HIDDEN_STRIDE * h + LAYERS, int(self.b1[h]), 16
        for k in range(OUTPUTS):
            for h in range(HIDDEN):
                yield ADDRESS_OUTPUT + OUTPUT_STRIDE * k + h, int(self.w2[k, h]), 8
            yield ADDRESS_OUTPUT + OUTPUT_STRIDE * k + HIDDEN, int(self.b2[k]), 16

    def store(self, address, data):
        # Take a register write, return False for an address that is no weight
        offset = address - ADDRESS_HIDDEN
        if 0 <= offset < HIDDEN * HIDDEN_STRIDE and offset % HIDDEN_STRIDE <= LAYERS:
            h, index = divmod(offset, HIDDEN_STRIDE)
            if index < LAYERS:
                self.w1[h, index] = signed(data, 8)
            else:
                self.b1[h] = signed(data, 16)
            return True
        offset = address - ADDRESS_OUTPUT
        if 0 <= offset < OUTPUTS * OUTPUT_STRIDE:
            k, index = divmod(offset, OUTPUT_STRIDE)
            if index < HIDDEN:
                self.w2[k, index] = signed(data, 8)
            else:
                self.b2[k] = signed(data, 16)
            return True
        return False


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Output:
    x: list
    a: list
    g: list
    y: list
    pt_mag: int
    ip: int


def features(stubs, phi_ref, mask):
    # Distance of every fired stub from the reference hit, 0 where not fired
    x = []
    for layer in range(LAYERS):
        if mask >> (2 * layer) & 1:
            stub = mask >> (2 * layer + 1) & 1
            phi = int(stubs[layer][stub]) & 0x3FF
            x.append(max(-256, min(255, phi - phi_ref)))
        else:
            x.append(0)
    return x


def evaluate(network, x):
    # Python integers, so that every shift is a floor division
    a = [int(network.b1[h]) + sum(int(network.w1[h, l]) * x[l] for l in range(LAYERS))
         for h in range(HIDDEN)]
    g = [min(max(value >> HIDDEN_SHIFT, 0), HIDDEN_MAX) for value in a]
    y = [int(network.b2[k]) + sum(int(network.w2[k, h]) * g[h] for h in range(HIDDEN))
         for k in range(OUTPUTS)]
    pt_mag = min(max(y[0] >> OUTPUT_SHIFT, 0), PT_MAX)
    ip = min(max(y[1] >> OUTPUT_SHIFT, 0), IP_MAX)
    return Output(list(x), a, g, y, pt_mag, ip)


def features_many(phi, phi_ref, mask):
    # phi is (N, 12, 2), phi_ref and mask are (N,)
    rows = np.arange(phi.shape[0])
    x = np.zeros((phi.shape[0], LAYERS), dtype=np.int64)
    for layer in range(LAYERS):
        fired = (mask >> (2 * layer)) & 1 == 1
        stub = (mask >> (2 * layer + 1)) & 1
        distance = np.clip(phi[rows, layer, stub] - phi_ref, -256, 255)
        x[:, layer] = np.where(fired, distance, 0)
    return x


def evaluate_many(network, x):
    # Return (pt_mag, ip) for an (N, 12) array of features
    x = np.asarray(x, dtype=np.int64)
    a = network.b1[None, :].astype(np.int64) + x @ network.w1.astype(np.int64).T
    g = np.clip(a >> HIDDEN_SHIFT, 0, HIDDEN_MAX)
    y = network.b2[None, :].astype(np.int64) + g @ network.w2.astype(np.int64).T
    pt_mag = np.clip(y[:, 0] >> OUTPUT_SHIFT, 0, PT_MAX)
    ip = np.clip(y[:, 1] >> OUTPUT_SHIFT, 0, IP_MAX)
    return pt_mag, ip


def pt_field(pt_code, pt_mag):
    # Charge from the class's pT code, magnitude from the network
    return (int(pt_code) & 0x80) | int(pt_mag)


def true_codes(pt, d0):
    # pT rounded to its unit, |d0| truncated to its unit, both saturating
    pt_mag = np.minimum(np.rint(np.asarray(pt) / PT_UNIT), PT_MAX).astype(np.int64)
    ip = np.minimum(np.floor(np.abs(np.asarray(d0)) / IP_UNIT), IP_MAX).astype(np.int64)
    return pt_mag, ip
