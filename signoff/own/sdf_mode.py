#!/usr/bin/env python3
# Copy of an SDF for the timed runs of one mode: scan flop checks of the unselected data input left
# out, and read paths of the memories' BIST clocks added
import argparse
import re
import sys

# The kit's scan flop models check D and SCD whatever SCE holds. In functional runs SCD carries
# the scan chain from any clock domain, so its checks flag crossings that no path uses, and in
# scan shift the same holds for D.
UNSELECTED = {"functional": "SCD", "shift": "D"}
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S*)\)")

# The first stage of every synchronizer (u_stage1 of sync_cell) samples a signal of another clock,
# so its setup and hold checks on D fail now and then by design. The notifier would then put an x
# into the chip that the second stage never passes on in silicon, so those checks are left out.
SYNC_D_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) D\) ")

# The kit's memory Liberty has no arc from the BIST clock to the read data, so the model's own
# 1 ns would stand in BIST runs. Both clock pins are tied to clk in the wrappers, so the functional
# clock's rows are copied for the BIST clock.
READ_PATH = re.compile(r"^(\s*\(IOPATH [AB])_CLK ([AB]_DOUT\[\d+\] .*)$", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("mode", choices=sorted(UNSELECTED))
    options = parser.parse_args()

    check = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) " + UNSELECTED[options.mode] + r"\) ")
    cell = ""
    instance = ""
    synchronizers = 0
    dropped = 0
    kept = 0
    added = 0
    with open(options.sdf) as source, open(options.output, "w") as output:
        for line in source:
            match = CELLTYPE.match(line)
            if match:
                cell = match.group(1)
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
            if cell.startswith("sg13g2_sdf") and check.match(line):
                dropped += 1
                continue
            if cell.startswith("sg13g2_sdf") and instance.endswith(".u_stage1") and SYNC_D_CHECK.match(line):
                synchronizers += 1
                continue
            if "(SETUP " in line or "(HOLD " in line or "(SETUPHOLD " in line:
                kept += 1
            output.write(line)
            read_path = READ_PATH.match(line) if cell.startswith("RM_IHPSG13_") else None
            if read_path:
                output.write(f"{read_path.group(1)}_BIST_CLK {read_path.group(2)}")
                added += 1
    if dropped == 0:
        print(f"SDF {options.mode}: FAIL (no {UNSELECTED[options.mode]} check of a scan flop in {options.sdf})")
        return 1
    if options.mode == "functional" and synchronizers == 0:
        print(f"SDF {options.mode}: FAIL (no synchronizer first stage in {options.sdf})")
        return 1
    if added == 0:
        print(f"SDF {options.mode}: FAIL (no memory read path in {options.sdf})")
        return 1
    print(f"SDF {options.mode}: {dropped} checks on {UNSELECTED[options.mode]} of the scan flops left out, "
          f"{synchronizers} on D of the synchronizers' first stages, {kept} setup and hold checks kept, "
          f"{added} BIST read paths added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
