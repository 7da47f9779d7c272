import re
import sys

# SHARES
# Each line gives a port's setup and hold share in ns. Setup and hold requirements grow by them.
# A clock-to-output arc serves both checks, and OpenSTA reads only one of two parallel arcs,
# so it carries the late share where the model is for setup and the early one where it is for hold.
model_path, shares_path, side = sys.argv[1:4]
if side not in ("late", "early"):
    sys.exit(f"handoff_ocv: side must be late or early, not {side}")

# A clock line gives the driving cell's delay to the clock pin, which the clock tree paths lose,
# a port line the port's setup and hold shift, that delay included, and a load line the
# constraints' load on an output, by which its clock-to-output tables move along their load axis.
shares = {}
drivers = {}
loads = {}
with open(shares_path) as channel:
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "clock":
            drivers[fields[1]] = float(fields[2])
        elif len(fields) == 4 and fields[0] == "port":
            shares[fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 3 and fields[0] == "load":
            loads[fields[1]] = float(fields[2])
        else:
            sys.exit(f"handoff_ocv: {shares_path}:{number}: unread line: {line.rstrip()}")

with open(model_path) as channel:
    lines = channel.read().split("\n")


def numbers(line, key):
    match = re.fullmatch(r'\s*' + key + r'\("([^"]+)"\);', line)
    if not match:
        sys.exit(f"handoff_ocv: {model_path}: unread {key} line: {line.strip()}")
    return [float(value) for value in match.group(1).split(",")]


def written(line, values):
    return re.sub(r'"[^"]+"', '"' + ",".join(f"{value:.5f}" for value in values) + '"', line)


def shifted(line, amount):
    return written(line, [value + amount for value in numbers(line, "values")])


# The table's value at each load is read at that load less the constraints' load, by linear
# interpolation, and beyond the first point along the first segment.
def unloaded(index, values, load):
    if len(index) < 2 or len(index) != len(values):
        sys.exit(f"handoff_ocv: {model_path}: a load table has {len(index)} points and {len(values)} values")
    moved = []
    for point in index:
        target = point - load
        segment = 0
        while segment < len(index) - 2 and target > index[segment + 1]:
            segment += 1
        low, high = index[segment], index[segment + 1]
        slope = (values[segment + 1] - values[segment]) / (high - low)
        moved.append(values[segment] + slope * (target - low))
    return moved


def widened(group, port):
    kind = next((re.search(r"timing_type : (\w+);", line).group(1) for line in group if "timing_type" in line), None)
    if kind is None:
        sys.exit(f"handoff_ocv: {model_path}: a timing group of {port} has no type")
    if port in drivers:
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            return group
        return [shifted(line, -drivers[port]) if "values(" in line else line for line in group]
    setup, hold = shares.get(port, (0.0, 0.0))
    if kind.startswith(("setup_", "hold_")):
        amount = setup if kind.startswith("setup_") else hold
        return [shifted(line, amount) if "values(" in line else line for line in group]
    if kind in ("rising_edge", "falling_edge"):
        amount = setup if side == "late" else -hold
        table = None
        index = None
        changed = []
        for line in group:
            opened = re.match(r"\s*(\w+)\(", line)
            if opened and opened.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                table = opened.group(1)
                index = None
            if "index_1(" in line:
                index = numbers(line, "index_1")
            if "values(" in line and port in loads:
                if index is None:
                    sys.exit(f"handoff_ocv: {model_path}: {table} of {port} has no load axis")
                line = written(line, unloaded(index, numbers(line, "values"), loads[port]))
            if "values(" in line and table in ("cell_rise", "cell_fall"):
                line = shifted(line, amount)
            changed.append(line)
        return changed
    return group


output = []
port = None
group = None
found = set()
for line in lines:
    opened = re.fullmatch(r'    pin\("([^"]+)"\) \{', line)
    if opened:
        port = opened.group(1) if opened.group(1) in shares or opened.group(1) in drivers or opened.group(1) in loads else None
        if port:
            found.add(port)
    elif line == "    }":
        port = None
    if port and line == "      timing() {":
        group = [line]
        continue
    if group is not None:
        group.append(line)
        if line == "      }":
            output.extend(widened(group, port))
            group = None
        continue
    output.append(line)

missing = sorted((set(shares) | set(drivers) | set(loads)) - found)
if missing:
    sys.exit(f"handoff_ocv: {model_path} has no pin {missing[0]} ({len(missing)} missing)")
with open(model_path, "w") as channel:
    channel.write("\n".join(output))
print(f"handoff_ocv: {len(found)} ports widened in {model_path}")
