#!/usr/bin/env python3
# Planted error in a copied case

import sys


def settings(folder):
    values = {}
    with open(f"{folder}/case.txt") as handle:
        for line in handle:
            if "=" in line and not line.lstrip().startswith("#"):
                key, value = line.split("=", 1)
                values[key.strip()] = value.strip()
    return values


def main():
    folder = sys.argv[1]
    first = int(settings(folder)["first_check_bx"])
    target = (first + 5) % 3564

    # Flip the lowest bit of candidate 0 five crossings into the checked range.
    # A BX repeats every orbit, and its last occurrence lies after the lead-in.
    with open(f"{folder}/expected.hex") as handle:
        lines = handle.readlines()
    found = [number for number, line in enumerate(lines)
             if len(line.split()) == 16 and int(line.split()[0], 16) == target]
    if not found:
        sys.exit(f"corrupt_case: BX {target} not found in {folder}/expected.hex")
    fields = lines[found[-1]].split()
    fields[1] = f"{int(fields[1], 16) ^ 1:08x}"
    lines[found[-1]] = " ".join(fields) + "\n"

    with open(f"{folder}/expected.hex", "w") as handle:
        handle.writelines(lines)
    print(f"corrupt_case: flipped bit 0 of candidate 0 at BX {target}, line {found[-1] + 1}")


if __name__ == "__main__":
    main()
