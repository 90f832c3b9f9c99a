"""Port timing of the block's Liberty model against the port budgets and the flat block's timing.

usage: model_compare.py MODEL.lib LIMITS.toml PORTS.tsv SDC
"""
import bisect
import fnmatch
import re
import sys
import tomllib

# functional periods and setup uncertainties in ps, from the limits file's clocks
PERIOD = {}
UNCERTAINTY = {}
LOAD_FF = 4.0
# the model carries no derate; the chip's 5% late cell derate applies to its delay arcs, not to its checks
LATE_DERATE = 1.05
# a model may read a port at most this much better than the flat block under the same constraints
OPTIMISM_LIMIT = 10.0


def parse_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    tokens = re.finditer(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text, re.S)
    stack = [("root", "", {}, [])]
    words = []
    for match in tokens:
        token = match.group(0)
        if token.startswith("/*"):
            continue
        if token == "{":
            kind = words[0]
            name = "".join(words[1:]).strip("()").strip('"')
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            stack.pop()
            words = []
        elif token == ";":
            if words:
                if ":" in words:
                    at = words.index(":")
                    stack[-1][2][words[0]] = " ".join(words[at + 1:]).strip('"')
                else:
                    stack[-1][2].setdefault(words[0], []).append("".join(words[1:]))
            words = []
        else:
            words.append(token)
    return stack[0]


def numbers(value):
    return [float(v) for v in value.strip("()").replace('"', "").replace("\\", "").split(",") if v.strip()]


def table(group, templates):
    kind, name, attributes, _ = group
    template = templates.get(name, {})
    axes = [numbers(attributes["index_%d" % k][0]) if "index_%d" % k in attributes else template.get("index_%d" % k)
            for k in (1, 2)]
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"][0])]
    return axes, values


def interpolate(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return k, k + 1, (x - axis[k]) / (axis[k + 1] - axis[k])


def lookup(axes, values, x, y):
    i0, i1, fx = interpolate(axes[0], x)
    if axes[1] is None or len(values[0]) == 1:
        column = [row[0] for row in values] if len(values) > 1 else values[0]
        return column[i0] + (column[i1] - column[i0]) * fx
    j0, j1, fy = interpolate(axes[1], y)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fy
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fy
    return low + (high - low) * fx


def main():
    model_path, limits_path, ports_path, sdc_path = sys.argv[1:5]
    library = parse_groups(open(model_path).read())[3][0]
    templates = {}
    pins = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = {"index_%d" % k: numbers(group[2]["index_%d" % k][0])
                                   for k in (1, 2) if "index_%d" % k in group[2]}
        if group[0] == "cell":
            for pin in group[3]:
                if pin[0] == "pin":
                    pins[pin[1]] = pin
                elif pin[0] == "bus":
                    for bit in pin[3]:
                        if bit[0] == "pin":
                            pins[bit[1]] = bit

    def arcs(port, kinds, related):
        found = []
        for timing in pins[port][3]:
            if timing[0] != "timing" or timing[2].get("timing_type") not in kinds:
                continue
            if timing[2].get("related_pin") != related:
                continue
            found.extend(table(child, templates) for child in timing[3])
        return found

    limits = tomllib.load(open(limits_path, "rb"))
    for entry in limits["timing"]["clock"]:
        if "func" in entry.get("modes", []):
            for name in entry["name"]:
                PERIOD[name] = entry["period_ns"] * 1000.0
                UNCERTAINTY[name] = entry["uncertainty_ns"][1] * 1000.0
    if set(PERIOD) != {"mc_clk", "hclk"}:
        print("model_compare: the limits file gives functional periods for %s, not mc_clk and hclk" % sorted(PERIOD))
        return 1
    budgets = []
    for entry in limits["timing"]["port"]:
        if "func" in entry.get("modes", []) and ("input_ns" in entry or "output_ns" in entry):
            budgets.append(entry)

    def budget(port, direction):
        base = re.sub(r"\[\d+\]$", "", port)
        for entry in budgets:
            if any(fnmatch.fnmatch(base, pattern) for pattern in entry["name"]):
                key = direction + "_ns"
                if key in entry:
                    return entry[key][1] * 1000.0
        return None

    clocks = {}
    rows = []
    for line in open(ports_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            rows.append(fields[1:])

    groups = {}
    missing = []
    for group, direction, port, clock, slack, at, required, slew, endpoint in rows:
        slack, at, required, slew = float(slack), float(at), float(required), float(slew)
        clock_slew = clocks[clock][1]
        if port not in pins:
            missing.append(port)
            continue
        if direction == "input":
            tables = arcs(port, {"setup_rising"}, clock)
            arc = max(lookup(axes, values, clock_slew, slew) for axes, values in tables) if tables else None
            model = PERIOD[clock] - UNCERTAINTY[clock] - at - arc if tables else None
        else:
            tables = arcs(port, {"rising_edge"}, clock)
            arc = max(lookup(axes, values, clock_slew, LOAD_FF) for axes, values in tables) if tables else None
            model = required - arc * LATE_DERATE if tables else None
        if arc is None:
            missing.append(port)
            continue
        entry = groups.setdefault((group, direction, clock), [])
        entry.append((slack, model, arc, port, budget(port, direction)))

    print("periods: " + ", ".join("%s %.0f ps" % (name, PERIOD[name]) for name in sorted(PERIOD)))
    print("model %s at the slow corner against the flat block (final netlist, slow SPEF, %s)" % (model_path, sdc_path))
    print("inputs: setup arc at the clock pin's and the port's slew; model slack = period - uncertainty - port arrival - setup arc")
    print("outputs: clock-to-output arc at the clock pin's slew and %.0f fF; model slack = required time - %.2f x arc" % (LOAD_FF, LATE_DERATE))
    print()
    print("%-9s %-7s %-7s %6s %8s %12s %12s %12s %10s  %s" % ("group", "dir", "clock", "ports", "budget", "worst arc",
          "flat slack", "model slack", "max diff", "worst port"))
    worst_difference = 0.0
    worst_optimism = max(e[1] - e[0] for entries in groups.values() for e in entries) if groups else 0.0
    for (group, direction, clock), entries in groups.items():
        flat = min(entries)
        model = min(entries, key=lambda e: e[1])
        arc = max(e[2] for e in entries)
        difference = max(abs(e[0] - e[1]) for e in entries)
        worst_difference = max(worst_difference, difference)
        budgets_seen = sorted({e[4] for e in entries if e[4] is not None})
        print("%-9s %-7s %-7s %6d %8s %9.1f ps %9.1f ps %9.1f ps %7.1f ps  %s" % (
            group, direction, clock, len(entries), "/".join("%.0f" % b for b in budgets_seen) or "-",
            arc, flat[0], model[1], difference, flat[3]))
    print()
    for clock, (latency, slew) in clocks.items():
        tree = {}
        for timing in pins[clock][3] if clock in pins else []:
            kind = timing[2].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[kind] = max(lookup(axes, values, slew, 0) for axes, values in
                                 (table(child, templates) for child in timing[3]))
        print("clock %-7s mean register arrival %.1f ps (flat, slow corner); model clock tree path min %s, max %s at %.1f ps slew" % (
            clock, latency, "%.1f ps" % tree["min_clock_tree_path"] if tree else "-",
            "%.1f ps" % tree["max_clock_tree_path"] if tree else "-", slew))
    print()
    print("ports without a model arc: %d %s" % (len(missing), " ".join(missing[:8])))
    print("largest difference between model and flat slack: %.1f ps" % worst_difference)
    print("largest optimism of the model: %.1f ps (limit %.1f ps)" % (worst_optimism, OPTIMISM_LIMIT))
    return 1 if missing or not groups or worst_optimism > OPTIMISM_LIMIT else 0


if __name__ == "__main__":
    sys.exit(main())
