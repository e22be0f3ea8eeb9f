"""Summary of the link timing sweeps: thresholds and any run that does not fit them."""
import glob
import sys

work = sys.argv[1]
strobe = {0: [], 1: [], 2: []}
reset = {}
for path in sorted(glob.glob(f"{work}/run_*.txt")):
    lines = open(path).read().splitlines()
    if not any(line.startswith("- ") or "$finish" in line for line in lines):
        sys.exit(f"link timing: FAIL: {path} did not finish")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "STROBE":
            strobe[int(fields[1])].append((float(fields[2]), int(fields[3])))
        elif fields[0] == "RESET":
            kind, gap = int(fields[1]), int(fields[2])
            complete, pushes, errors, start = float(fields[3]), int(fields[4]), int(fields[5]), float(fields[6])
            reset.setdefault((kind, gap), []).append((complete, pushes, errors, start))

names = {0: "write of LAMBDA", 1: "ARM of CAPTURE_0", 2: "reference"}
status = 0
print("command        latest miss  earliest hit  (clk cycles from the push edge to the strobe's copy edge)")
for kind, points in strobe.items():
    near = [p for p in points if p[0] < 100]
    misses = [o for o, effect in near if not effect]
    hits = [o for o, effect in near if effect]
    if not misses or not hits:
        print(f"{names[kind]}: no threshold in the sweep")
        status = 1
        continue
    print(f"{names[kind]:<16} {max(misses):>8.2f} {min(hits):>12.2f}")
    if min(hits) < max(misses):
        print(f"{names[kind]}: a hit before the latest miss")
        status = 1

# a packet is whole when its first nibble follows the first hclk edge after hrst_n rises
print()
print("reset, gap ns   latest whole packet discarded  earliest whole packet taken  (hclk cycles after the last release)")
latest_discard = 0.0
for (kind, gap), points in sorted(reset.items()):
    label = {3: "hrst_n", 4: "rst_n", 5: "both, hrst_n last", 6: "both, rst_n last"}[kind]
    whole = [p for p in points if kind == 4 or p[3] >= 1.0]
    discarded = [c for c, pushes, errors, _ in whole if pushes == 0 and errors == 0]
    taken = [c for c, pushes, errors, _ in whole if pushes == 1 and errors == 0]
    counted = [c for c, pushes, errors, _ in whole if errors != 0]
    if counted:
        print(f"{label}, {gap}: a whole packet counted as an error at {min(counted):.2f}")
        status = 1
    if discarded and taken and min(taken) < max(discarded):
        print(f"{label}, {gap}: a packet taken before the latest discarded one")
        status = 1
    latest_discard = max([latest_discard] + discarded)
    print(f"{label + ', ' + str(gap):<24} {max(discarded) if discarded else '-':>8} {min(taken) if taken else '-':>12}")
print(f"latest whole packet discarded: {latest_discard:.2f} hclk cycles after the release")
print("link timing:", "PASS" if status == 0 else "FAIL")
sys.exit(status)
