import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a SPEF file with every capacitance of the net on one driver pin multiplied.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True, help="driver pin, INSTANCE/PIN")
parser.add_argument("--factor", type=float, default=4.0)
options = parser.parse_args()

instance, pin = options.pin.rsplit("/", 1)
driver = None
scaled = []

with open(options.source) as source, open(options.target, "w") as target:
    section = []
    for line in source:
        # Name map: the instance's index, names compared without escapes
        if driver is None and not section:
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match and match.group(2).replace("\\", "") == instance:
                driver = f"*I {match.group(1)}:{pin} O"

        if line.startswith("*D_NET"):
            section = [line]
            continue
        if not section:
            target.write(line)
            continue
        section.append(line)
        if not line.startswith("*END"):
            continue

        # One net's section is complete
        if driver and any(entry.startswith(driver) for entry in section):
            fields = section[0].split()
            scaled.append(fields[1])
            section[0] = f"{fields[0]} {fields[1]} {float(fields[2]) * options.factor:g}\n"
            in_caps = False
            for index, entry in enumerate(section):
                if entry.startswith("*"):
                    in_caps = entry.startswith("*CAP")
                    continue
                fields = entry.split()
                if in_caps and len(fields) >= 3:
                    fields[-1] = f"{float(fields[-1]) * options.factor:g}"
                    section[index] = " ".join(fields) + "\n"
        target.writelines(section)
        section = []

if driver is None:
    sys.exit(f"{options.source}: no instance {instance} in the name map")
if len(scaled) != 1:
    sys.exit(f"{options.source}: {len(scaled)} nets driven by {options.pin}, expected 1")
print(f"{options.target}: net {scaled[0]} on {options.pin}, capacitance times {options.factor:g}")
