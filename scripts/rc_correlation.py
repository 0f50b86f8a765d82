#!/usr/bin/env python3
"""Parasitic correlation to sign-off"""

import argparse
import math
import os
import re
import statistics
import sys

CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Fanout classes, and classes of the flow's capacitance, which stands in for
# length because a SPEF carries none
FANOUT_CLASSES = [(0, 1, "no load"), (1, 2, "fanout 1"), (2, 4, "fanout 2-3"),
                  (4, 9, "fanout 4-8"), (9, math.inf, "fanout 9+")]
LENGTH_CLASSES = [(0.0, 5.0, "flow C < 5 fF"), (5.0, 50.0, "flow C 5-50 fF"),
                  (50.0, math.inf, "flow C >= 50 fF")]
CLASS_SPREAD = 0.03

# A factor is only set where the nets follow it closely, and a factor outside
# the range means that the two files are not of one layout
MIN_R2 = 0.95
FACTOR_RANGE = (0.5, 2.0)


class Failure(Exception):
    pass


class Net:
    __slots__ = ("ground", "coupling", "resistance", "fanout")

    def __init__(self):
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.fanout = 0

    @property
    def capacitance(self):
        return self.ground + self.coupling


def parse_value(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}:{number}: cannot read value '{text}'")
    if not math.isfinite(value) or value < 0:
        raise Failure(f"{path}:{number}: value '{text}' is not a finite non-negative number")
    return value


def read_spef(path):
    """Design name and nets of a SPEF file, in fF and ohms"""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    header = None
    section = None
    net = None
    design = None
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]

            # read design, units, name map and ports
            if key == "*DESIGN" and len(fields) == 2:
                design = fields[1].strip('"')
                continue
            if key in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if key == "*C_UNIT" else RES_UNITS
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Failure(f"{path}:{number}: unknown unit: {line.strip()}")
                scale = parse_value(fields[1], path, number) * units[fields[2].upper()]
                if key == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
                continue
            if key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                header = key
                continue
            mapped = re.fullmatch(r"\*\d+", key) is not None
            if header == "*NAME_MAP" and mapped:
                if len(fields) != 2:
                    raise Failure(f"{path}:{number}: unparsable name map line: {line.strip()}")
                names[key] = fields[1].replace("\\", "")
                continue
            if header == "*PORTS" and (mapped or not key.startswith("*")):
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    raise Failure(f"{path}:{number}: unparsable port line: {line.strip()}")
                continue
            if header in ("*POWER_NETS", "*GROUND_NETS") and not key.startswith("*"):
                continue
            header = None

            # read nets
            if key == "*D_NET":
                if net is not None or len(fields) != 3:
                    raise Failure(f"{path}:{number}: unparsable net header: {line.strip()}")
                if cap_scale is None or res_scale is None:
                    raise Failure(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                parse_value(fields[2], path, number)
                net = Net()
                nets[names.get(fields[1], fields[1].replace("\\", ""))] = net
                section = None
                continue
            if key == "*R_NET":
                raise Failure(f"{path}:{number}: reduced nets (*R_NET) are not read")
            if net is None:
                if key.startswith("*"):
                    continue
                raise Failure(f"{path}:{number}: unparsable line outside a net: {line.strip()}")
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*CONN":
                if key not in ("*I", "*P") or len(fields) < 3:
                    raise Failure(f"{path}:{number}: unparsable connection: {line.strip()}")
                if (key == "*I" and fields[2] == "I") or (key == "*P" and fields[2] == "O"):
                    net.fanout += 1
            elif section == "*CAP" and len(fields) == 3:
                net.ground += parse_value(fields[2], path, number)
            elif section == "*CAP" and len(fields) == 4:
                net.coupling += parse_value(fields[3], path, number)
            elif section == "*RES" and len(fields) == 4:
                net.resistance += parse_value(fields[3], path, number) * res_scale
            elif section != "*INDUC":
                raise Failure(f"{path}:{number}: unparsable line: {line.strip()}")

    if net is not None:
        raise Failure(f"{path}: file ends inside a net")
    if not nets:
        raise Failure(f"{path}: no *D_NET")
    if not design:
        raise Failure(f"{path}: no *DESIGN in the header")
    for item in nets.values():
        item.ground *= cap_scale
        item.coupling *= cap_scale
    return design, nets


def fit(xs, ys):
    """Least-squares line of ys on xs: slope, intercept and r^2"""
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    syy = sum((y - mean_y) ** 2 for y in ys)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    if sxx == 0 or syy == 0:
        raise Failure("no spread over the matched nets, so no fit")
    slope = sxy / sxx
    return slope, mean_y - slope * mean_x, sxy * sxy / (sxx * syy)


def ratio(top, bottom):
    return top / bottom if bottom > 0 else float("nan")


def match(flow, signoff, label, min_share):
    """Nets of the flow's file that sign-off's also holds, with some load"""
    common = [name for name in flow if name in signoff]
    share = len(common) / len(flow)
    print(f"{label}: {len(flow)} nets in the flow's file, {len(signoff)} in sign-off's, "
          f"{len(common)} matched ({100 * share:.1f}%)")
    if not common:
        raise Failure(f"{label}: no net of the flow's file is in sign-off's")
    if share < min_share:
        raise Failure(f"{label}: only {100 * share:.1f}% of the flow's nets matched, "
                      f"under {100 * min_share:.0f}%")
    loaded = [(name, flow[name], signoff[name]) for name in common
              if flow[name].capacitance > 0 and signoff[name].capacitance > 0]
    if not loaded:
        raise Failure(f"{label}: every matched net has zero capacitance in one file")
    return loaded


def by_kind(loaded, clock_nets):
    """Split matched nets into signal and clock nets"""
    kinds = {"signal": [], "clock": []}
    for name, flow_net, signoff_net in loaded:
        kinds["clock" if clock_nets.search(name) else "signal"].append((flow_net, signoff_net))
    for kind, pairs in kinds.items():
        if len(pairs) < 2:
            raise Failure(f"under two {kind} nets matched")
    return kinds


def summarize(loaded):
    flow_c = [a.capacitance for a, _ in loaded]
    signoff_c = [b.capacitance for _, b in loaded]
    wired = [(a.resistance, b.resistance) for a, b in loaded if a.resistance > 0 and b.resistance > 0]
    if len(wired) < 2:
        raise Failure("under two matched nets have resistance in both files")
    c_slope, c_intercept, c_r2 = fit(flow_c, signoff_c)
    r_slope, r_intercept, r_r2 = fit([a for a, _ in wired], [b for _, b in wired])
    return {
        "nets": len(loaded),
        "flow_c": sum(flow_c),
        "signoff_c": sum(signoff_c),
        "cap_sum": ratio(sum(signoff_c), sum(flow_c)),
        "cap_median": statistics.median(b / a for a, b in zip(flow_c, signoff_c)),
        "ground": ratio(sum(b.ground for _, b in loaded), sum(a.ground for a, _ in loaded)),
        "coupling": ratio(sum(b.coupling for _, b in loaded), sum(a.coupling for a, _ in loaded)),
        "cap": c_slope,
        "cap_intercept": c_intercept,
        "cap_r2": c_r2,
        "res_nets": len(wired),
        "res_sum": ratio(sum(b for _, b in wired), sum(a for a, _ in wired)),
        "res_median": statistics.median(b / a for a, b in wired),
        "res": r_slope,
        "res_intercept": r_intercept,
        "res_r2": r_r2,
    }


def report(label, figures):
    print(f"{label}: {figures['nets']} nets, C flow {figures['flow_c'] / 1000:.3f} pF, "
          f"sign-off {figures['signoff_c'] / 1000:.3f} pF")
    print(f"  C sign-off/flow: sum {figures['cap_sum']:.4f}, median {figures['cap_median']:.4f}, "
          f"ground {figures['ground']:.4f}, coupling {figures['coupling']:.4f}")
    print(f"  C fit: slope {figures['cap']:.4f}, intercept {figures['cap_intercept']:.4f} fF, "
          f"r^2 {figures['cap_r2']:.5f}")
    print(f"  R sign-off/flow: sum {figures['res_sum']:.4f}, median {figures['res_median']:.4f} "
          f"over {figures['res_nets']} nets")
    print(f"  R fit: slope {figures['res']:.4f}, intercept {figures['res_intercept']:.3f} ohm, "
          f"r^2 {figures['res_r2']:.5f}")


def class_table(loaded, title, classes, key):
    rows = []
    for low, high, name in classes:
        members = [(a, b) for a, b in loaded if low <= key(a) < high]
        if members:
            cap = ratio(sum(b.capacitance for _, b in members), sum(a.capacitance for a, _ in members))
            res = ratio(sum(b.resistance for _, b in members), sum(a.resistance for a, _ in members))
            rows.append((name, len(members), cap, res))
    print(f"  by {title}:")
    for name, count, cap, res in rows:
        print(f"    {name:18s} {count:7d} nets  C {cap:.4f}  R {res:.4f}")
    for index, what in ((2, "C"), (3, "R")):
        values = [row[index] for row in rows if math.isfinite(row[index])]
        if values and max(values) - min(values) > CLASS_SPREAD:
            print(f"  note: {what} ratios by {title} differ by {max(values) - min(values):.3f}")


def read_setrc(path):
    """Commands of the platform's setRC.tcl as (command, options, options in order)"""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    commands = []
    with open(path) as setrc:
        for number, line in enumerate(setrc, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in ("set_layer_rc", "set_wire_rc"):
                raise Failure(f"{path}:{number}: unexpected command: {line.strip()}")
            options = []
            index = 1
            while index < len(words):
                word = words[index]
                if word in ("-signal", "-clock"):
                    options.append((word, None))
                    index += 1
                elif word in ("-layer", "-via", "-resistance", "-capacitance") and index + 1 < len(words):
                    value = words[index + 1]
                    if word in ("-resistance", "-capacitance"):
                        value = parse_value(value, path, number)
                    options.append((word, value))
                    index += 2
                else:
                    raise Failure(f"{path}:{number}: unparsable option '{word}': {line.strip()}")
            commands.append((words[0], dict(options), options))
    if not commands:
        raise Failure(f"{path}: no set_layer_rc or set_wire_rc")
    return commands


def estimate_lines(setrc, estimated):
    """A proc that sets setRC.tcl's wire values scaled by the design's estimate
    factors. Vias keep the kit's resistance."""
    lines = ["", "# Set the estimated wires of this design at each corner",
             "proc set_correlated_wire_rc { } {", "  switch [[ord::get_db_block] getName] {"]
    for design in sorted({design for design, _ in estimated}):
        lines.append(f"    {design} {{")
        for (name, corner), kinds in estimated.items():
            if name != design:
                continue
            for command, options, ordered in setrc:
                if "-via" in options:
                    continue
                figures = kinds["clock" if "-clock" in options and "-signal" not in options else "signal"]
                words = [command, "-corner", corner]
                for option, value in ordered:
                    if option == "-resistance":
                        value = f"{value * figures['res_sum']:.6g}"
                    elif option == "-capacitance":
                        value = f"{value * figures['cap_sum']:.6g}"
                    words += [option] if value is None else [option, value]
                lines.append("      " + " ".join(words))
        lines.append("    }")
    lines += ["    default {",
              '      error "no estimate factors for [[ord::get_db_block] getName]"',
              "    }", "  }", "}"]
    return lines


TCL_PROC = r"""
# Scale the last extraction for each corner and read it there, clock nets by
# their own factors. The layout tool has no adjust_rc, so the SPEF is scaled
# as text. A session of one corner names it, and reads its file for all.
proc read_correlated_spef { spef {only ""} } {
  global rc_correlation rc_correlation_clock_nets
  write_spef $spef
  set corners [expr {$only eq "" ? [dict keys $rc_correlation] : [list $only]}]
  foreach corner $corners {
    if { ![dict exists $rc_correlation $corner] } {
      error "no parasitic factors for corner $corner"
    }
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef r]
    set out [open $scaled w]
    set names [dict create]
    set section ""
    while { [gets $in line] >= 0 } {
      set fields [regexp -all -inline {\S+} $line]
      set key [lindex $fields 0]
      if { $key in {*NAME_MAP *PORTS *CONN *CAP *RES *END} } {
        set section $key
      } elseif { $section eq "*NAME_MAP" && [llength $fields] == 2 } {
        dict set names $key [lindex $fields 1]
      } elseif { $key eq "*D_NET" } {
        set name [lindex $fields 1]
        if { [dict exists $names $name] } {
          set name [dict get $names $name]
        }
        set kind [expr {[regexp $rc_correlation_clock_nets $name] ? "clock" : "signal"}]
        set res [dict get $rc_correlation $corner $kind res]
        set cap [dict get $rc_correlation $corner $kind cap]
        regsub {\S+\s*$} $line [format %.6g [expr {[lindex $fields 2] * $cap}]] line
      } elseif { $section eq "*CAP" && [llength $fields] in {3 4} } {
        regsub {\S+\s*$} $line [format %.6g [expr {[lindex $fields end] * $cap}]] line
      } elseif { $section eq "*RES" && [llength $fields] == 4 } {
        regsub {\S+\s*$} $line [format %.6g [expr {[lindex $fields end] * $res}]] line
      }
      puts $out $line
    }
    close $in
    close $out
    if { $only eq "" } {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}
"""


def correlate(pairs, clock_nets, min_share, fitted):
    """Factors by corner and kind of net. An extraction's factor is the slope of
    the fit over all pairs, which the long nets set, and the nets must follow
    it closely. The ratio of sums, which short nets pull down, left the top's
    worst setup path 70 ps better than sign-off. Estimates, which are not wired
    as built, only need to agree in sum, and each design gets its own because
    the top's long wires detour more than the estimate foresees."""
    pooled = {}
    for corner, flow_path, signoff_path in pairs:
        print(f"reading {flow_path}")
        design, flow = read_spef(flow_path)
        print(f"reading {signoff_path}")
        signoff_design, signoff = read_spef(signoff_path)
        if design != signoff_design:
            raise Failure(f"{flow_path} is of {design} and {signoff_path} of {signoff_design}")
        group = corner if fitted else (design, corner)
        loaded = match(flow, signoff, f"{corner} {flow_path} against {signoff_path}", min_share)
        for kind, kind_pairs in by_kind(loaded, clock_nets).items():
            report(f"{corner} {kind}", summarize(kind_pairs))
            if kind == "signal":
                class_table(kind_pairs, "fanout", FANOUT_CLASSES, lambda net: net.fanout)
                class_table(kind_pairs, "length", LENGTH_CLASSES, lambda net: net.capacitance)
            pooled.setdefault(group, {}).setdefault(kind, []).extend(kind_pairs)

    corners = {}
    for group, kinds in pooled.items():
        label = group if fitted else " ".join(group)
        for kind, kind_pairs in kinds.items():
            figures = summarize(kind_pairs)
            report(f"{label} {kind}, all pairs", figures)
            names = ("cap", "res") if fitted else ("cap_sum", "res_sum")
            for name in names:
                what = "capacitance" if name.startswith("cap") else "resistance"
                if fitted and figures[f"{name}_r2"] < MIN_R2:
                    raise Failure(f"{label} {kind}: {what} does not follow one factor "
                                  f"(r^2 {figures[f'{name}_r2']:.3f}, under {MIN_R2})")
                if not FACTOR_RANGE[0] < figures[name] < FACTOR_RANGE[1]:
                    raise Failure(f"{label} {kind}: {what} factor {figures[name]:.4f} is outside "
                                  f"{FACTOR_RANGE[0]} to {FACTOR_RANGE[1]}")
            corners.setdefault(group, {})[kind] = figures
            print(f"factors {label} {kind}: res {figures[names[1]]:.4f} cap {figures[names[0]]:.4f}")
    return corners


def main():
    parser = argparse.ArgumentParser(description="Correlate the flow's parasitics to sign-off's")
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "FLOW_SPEF", "SIGNOFF_SPEF"),
                        help="one database extracted by the flow and by sign-off at a corner; "
                             "repeat for levels and corners")
    parser.add_argument("--estimate-pair", nargs=3, action="append", default=[],
                        metavar=("CORNER", "ESTIMATE_SPEF", "SIGNOFF_SPEF"),
                        help="the flow's placement estimate of a database at a corner, and sign-off's extraction")
    parser.add_argument("--clock-nets", default="^clknet_",
                        help="pattern of the clock tree's nets, which get factors of their own")
    parser.add_argument("--setrc", help="the platform's setRC.tcl, whose wire values are scaled")
    parser.add_argument("--tcl", help="Tcl file to write, with --setrc and --estimate-pair")
    parser.add_argument("--min-match", type=float, default=0.9,
                        help="least share of the flow's nets that sign-off's file must hold")
    args = parser.parse_args()

    try:
        if args.tcl and not (args.setrc and args.estimate_pair):
            raise Failure("--tcl needs --setrc and --estimate-pair")
        setrc = read_setrc(args.setrc) if args.setrc else None
        clock_nets = re.compile(args.clock_nets)
        print("extracted parasitics")
        extracted = correlate(args.pair, clock_nets, args.min_match, True)
        if args.estimate_pair:
            print("placement estimates")
            estimated = correlate(args.estimate_pair, clock_nets, args.min_match, False)
            for design in {design for design, _ in estimated}:
                if {corner for name, corner in estimated if name == design} != set(extracted):
                    raise Failure(f"the estimates of {design} are not at the extraction's corners")

        if args.tcl:
            command = " ".join(["python3", "scripts/rc_correlation.py"]
                               + [f"--pair {' '.join(pair)}" for pair in args.pair]
                               + [f"--estimate-pair {' '.join(pair)}" for pair in args.estimate_pair]
                               + [f"--clock-nets '{args.clock_nets}'", f"--setrc {args.setrc}",
                                  f"--tcl {args.tcl}"])
            entries = " ".join(
                f"{corner} {{" + " ".join(f"{kind} {{res {figures['res']:.4f} cap {figures['cap']:.4f}}}"
                                         for kind, figures in kinds.items()) + "}"
                for corner, kinds in extracted.items())
            lines = [f"# Generated by {command}", "",
                     "# Sign-off over the flow's extraction, by corner and kind of net",
                     f"set ::rc_correlation {{{entries}}}",
                     f"set ::rc_correlation_clock_nets {{{args.clock_nets}}}"]
            lines += estimate_lines(setrc, estimated)
            with open(args.tcl, "w") as out:
                out.write("\n".join(lines) + "\n" + TCL_PROC)
            print(f"wrote {args.tcl}")
    except (Failure, OSError, re.error) as error:
        print(f"FAIL  {error}")
        return 1
    print("PASS  factors written" if args.tcl else "PASS  factors measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
