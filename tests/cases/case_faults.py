#!/usr/bin/env python3
# cases with a wrong expected value for the bench's bad cases: a copy of one case folder in which the beat at which
# the block finds an s_dec_last error (bit 6 of decoded.hex) is moved eight beats earlier in its pass, or in which
# each frame's completing beat (bits 102:85 of its first metric beat) is moved eight beats earlier
import shutil
import sys
from pathlib import Path

EARLIER = 8
COMPLETING = 85
COMPLETING_MASK = (1 << 18) - 1


def read(path):
    lines = path.read_text().splitlines()
    return lines, [None if line.startswith("//") else int(line, 16) for line in lines]


def write(path, lines, values):
    width = len(lines[1])
    path.write_text("\n".join(line if value is None else f"{value:0{width}x}" for line, value in zip(lines, values))
                    + "\n")


def error_beat(folder):
    lines, values = read(folder / "decoded.hex")
    moved = 0
    start = 1
    for index, value in enumerate(values):
        if value is None or value & 0x8:
            continue
        if value & 0x40 and index - EARLIER >= start:
            values[index] &= ~0x40
            values[index - EARLIER] |= 0x40
            moved += 1
        if value & 0x10:
            start = index + 1
    write(folder / "decoded.hex", lines, values)
    return moved


def completing_beat(folder):
    lines, values = read(folder / "metrics.hex")
    moved = 0
    for index, value in enumerate(values):
        if value is None or not (value >> 70) & 1 or (value >> 69) & 1:
            continue
        beat = (value >> COMPLETING) & COMPLETING_MASK
        if beat > EARLIER:
            values[index] = value & ~(COMPLETING_MASK << COMPLETING) | ((beat - EARLIER) << COMPLETING)
            moved += 1
    write(folder / "metrics.hex", lines, values)
    return moved


FAULTS = {"error_beat": error_beat, "completing_beat": completing_beat}

name, source, copy = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if name not in FAULTS:
    sys.exit(f"case_faults: no fault {name}; the faults are {', '.join(FAULTS)}")
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(source, copy)
moved = FAULTS[name](copy)
if moved == 0:
    sys.exit(f"case_faults: {source} has no beat for {name}")
print(f"{copy}: {moved} beats of {name} moved {EARLIER} beats earlier")
