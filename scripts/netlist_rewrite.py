# Netlist rewrite helpers

import json
import os


def read_top(path, top, fail):
    try:
        with open(path) as handle:
            design = json.load(handle)
        return design, design["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")


# Replace the netlist in one step, so that a failed write leaves the old one
def write_back(path, design):
    new_path = f"{path}.new"
    with open(new_path, "w") as handle:
        json.dump(design, handle)
    os.replace(new_path, path)
