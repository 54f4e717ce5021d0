# Table file reader and writer

import numpy as np

from .classifier import Config
from .network import Network


def save(config, path, header):
    lines = [f"# {line}" for line in header]
    lines.append(f"triplets {config.triplets}")
    lines.append("displaced " + " ".join(str(int(flag)) for flag in config.displaced))
    lines.append("priority " + " ".join(f"{int(value):02x}" for value in config.priority))
    lines.append("pt_code " + " ".join(f"{int(value):02x}" for value in config.pt_code))
    for t in range(config.triplets):
        for layer in range(config.mean.shape[1]):
            values = " ".join(str(int(value)) for value in config.mean[t, layer])
            lines.append(f"mean {t} {layer} {values}")

    # Zero pattern words are left out because unwritten words read as zero
    for t, layer, address in zip(*np.nonzero(config.pattern)):
        lines.append(f"pattern {t} {layer} {address:03x} {int(config.pattern[t, layer, address]):05x}")

    # Write the weights of the displaced image
    network = config.network
    if network is not None:
        for h in range(network.w1.shape[0]):
            lines.append(f"w1 {h} " + " ".join(str(int(value)) for value in network.w1[h]))
        lines.append("b1 " + " ".join(str(int(value)) for value in network.b1))
        for k in range(network.w2.shape[0]):
            lines.append(f"w2 {k} " + " ".join(str(int(value)) for value in network.w2[k]))
        lines.append("b2 " + " ".join(str(int(value)) for value in network.b2))
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def load(path):
    config = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key, values = fields[0], fields[1:]
            if key == "triplets":
                config = Config(int(values[0]))
            elif config is None:
                raise ValueError(f"{path}:{number}: tables must start with the triplet count")
            elif key == "displaced":
                config.displaced[:] = [value == "1" for value in values]

                # Displaced triplets make the displaced image, which has a network
                if config.displaced.any():
                    config.image = 1
                    config.network = Network()
            elif key == "priority":
                config.priority[:] = [int(value, 16) for value in values]
            elif key == "pt_code":
                config.pt_code[:] = [int(value, 16) for value in values]
            elif key == "mean":
                config.mean[int(values[0]), int(values[1])] = [int(value) for value in values[2:]]
            elif key == "pattern":
                config.pattern[int(values[0]), int(values[1]), int(values[2], 16)] = int(values[3], 16)
            elif key in ("w1", "b1", "w2", "b2") and config.network is None:
                raise ValueError(f"{path}:{number}: weights in tables without displaced triplets")
            elif key in ("w1", "w2"):
                getattr(config.network, key)[int(values[0])] = [int(value) for value in values[1:]]
            elif key in ("b1", "b2"):
                getattr(config.network, key)[:] = [int(value) for value in values]
            else:
                raise ValueError(f"{path}:{number}: unknown line {key!r}")
    if config is None:
        raise ValueError(f"{path}: no tables")
    config.check()
    return config
