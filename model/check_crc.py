#!/usr/bin/env python3
# CRC cross-check against otf_pkg

import argparse
import pathlib
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from otf import formats  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(ROOT / "build" / "model" / "crc"))
parser.add_argument("--poly", type=lambda text: int(text, 0), default=formats.CRC_POLY,
                    help="polynomial used on the model side, to show that a wrong one fails")
args = parser.parse_args()
formats.CRC_POLY = args.poly

# Pick vectors
rng = np.random.default_rng(7)
vectors = [(0, 0), (15, 0), (0, (1 << 96) - 1), (5, 1), (10, 1 << 95)]
for _ in range(27):
    vectors.append((int(rng.integers(0, 16)), int.from_bytes(rng.bytes(12), "big")))

# Write the testbench
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
lines = ["module crc_check;", "  import otf_pkg::*;", "  initial begin"]
for bx, data in vectors:
    lines.append(f'    $display("%02x", crc8(4\'h{bx:x}, 96\'h{data:024x}));')
lines += ["    $finish;", "  end", "endmodule", ""]
(out / "crc_check.sv").write_text("\n".join(lines))

# Run Icarus
print(f"check_crc: {len(vectors)} vectors through otf_pkg::crc8 in Icarus")
binary = out / "crc_check.vvp"
subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(ROOT / "rtl" / "otf_pkg.sv"),
                str(out / "crc_check.sv")], check=True)
run = subprocess.run(["vvp", "-N", str(binary)], check=True, capture_output=True, text=True)
printed = [line.strip() for line in run.stdout.splitlines()
           if re.fullmatch(r"[0-9a-fA-F]{2}", line.strip())]

# Compare
if len(printed) != len(vectors):
    print(f"check_crc: FAIL, expected {len(vectors)} values, simulator printed {len(printed)}")
    sys.exit(1)
errors = 0
for (bx, data), text in zip(vectors, printed):
    model = formats.frame_crc(data, bx)
    if int(text, 16) != model:
        errors += 1
        print(f"check_crc: bx {bx:x} data {data:024x}: rtl {text} model {model:02x}")
if errors:
    print(f"check_crc: FAIL, {errors} of {len(vectors)} differ")
    sys.exit(1)
print(f"check_crc: PASS, {len(vectors)} vectors agree")
