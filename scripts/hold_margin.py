import argparse
import re
import sys


def read_endpoints(path):
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f"hold_margin: no endpoints read from {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True, help="endpoint report of the repairing stage, in ps")
parser.add_argument("--signoff", required=True, help="endpoint report on the sign-off netlist and parasitics, in ps")
parser.add_argument("--margin-ps", type=float, required=True)
arguments = parser.parse_args()

stage = read_endpoints(arguments.stage)
signoff = read_endpoints(arguments.signoff)
common = sorted(set(stage) & set(signoff))
if not common:
    sys.exit("hold_margin: no endpoint in both reports")

# endpoints that the repair had to reach: those within the margin at the stage
near = [name for name in common if stage[name] < arguments.margin_ps + 5.0]
drops = sorted((stage[name] - signoff[name], name) for name in near)
drops.reverse()
print(f"hold_margin: {len(stage)} endpoints at the stage, {len(signoff)} at sign-off, {len(common)} in both, {len(near)} within {arguments.margin_ps + 5.0:.0f} ps at the stage")
for drop, name in drops[:10]:
    print(f"  {name}: stage {stage[name]:+.1f} ps, sign-off {signoff[name]:+.1f} ps, {drop:+.1f} ps lower")
largest = drops[0][0] if drops else 0.0
print(f"hold_margin: sign-off is at most {largest:.1f} ps below the stage on those endpoints, against a margin of {arguments.margin_ps:.0f} ps")
worst = min(signoff[name] for name in common)
print(f"hold_margin: worst hold at sign-off {worst:+.1f} ps")
if largest > arguments.margin_ps:
    print("MISS hold_margin: the difference exceeds the repair's margin")
    sys.exit(1)
