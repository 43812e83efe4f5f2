#!/usr/bin/env python3
"""Hold hand-off parasitics to sign-off's extraction of the same routed layout.

Each SPEF named by --spef is compared with the reference SPEF of its corner from a
sign-off run's folder: total resistance and total capacitance, the clock nets (USE
CLOCK in the routed DEF) and the signal nets apart. The reference must be of this
layout: the run's record must list the DEF by its SHA-256, and the reference SPEF
must hold the same nets as the checked one. A missing file, a line that the reader
does not know, a clock net of the DEF missing from a SPEF or a reference of another
layout fails the check.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


class CheckError(Exception):
    pass


def plain(name):
    """A net name without escapes, as DEF and SPEF write it differently."""
    return name.replace("\\", "")


def def_nets(path):
    """Names of the DEF's regular nets, and those of them marked USE CLOCK."""
    nets = []
    clocks = set()
    section = False
    statement = []
    declared = None
    with open(path) as text:
        for line in text:
            if not section:
                match = re.match(r"^NETS\s+(\d+)\s*;", line)
                if match:
                    section = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                words = " ".join(statement).split()
                statement = []
                if len(words) < 2 or words[0] != "-":
                    raise CheckError(f"{path}: a NETS statement that does not start with '- name': {' '.join(words[:4])}")
                name = plain(words[1])
                nets.append(name)
                for index, word in enumerate(words[:-1]):
                    if word == "+" and words[index + 1] == "USE" and index + 2 < len(words) and words[index + 2] == "CLOCK":
                        clocks.add(name)
    if declared is None:
        raise CheckError(f"{path}: no NETS section")
    if len(nets) != declared:
        raise CheckError(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return nets, clocks


def spef_totals(path, clocks):
    """Totals of one SPEF for the clock nets and the other nets."""
    names = {}
    sums = {kind: {"nets": 0, "cap_ff": 0.0, "ground_ff": 0.0, "coupling_ff": 0.0, "couplings": 0, "res_ohm": 0.0,
                   "resistors": 0} for kind in ("clock", "signal")}
    seen = set()
    cap_scale = res_scale = None
    design = None
    section = "header"
    kind = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            where = f"{path}:{number}"
            if section in ("header", "names", "ports") and head.startswith("*") and not head[1:].isdigit():
                section = "header"
                if head == "*DESIGN":
                    design = line.split('"')[1] if '"' in line else None
                elif head == "*C_UNIT":
                    cap_scale = float(words[1]) * UNITS[words[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(words[1]) * UNITS[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    pass
                elif head not in ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                                  "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"):
                    raise CheckError(f"{where}: unknown header line {line.strip()[:60]}")
                if head != "*D_NET":
                    continue
            if section == "names":
                if len(words) != 2:
                    raise CheckError(f"{where}: a name map line without index and name")
                names[head] = plain(words[1])
                continue
            if section == "ports":
                if len(words) < 2:
                    raise CheckError(f"{where}: a port line without direction")
                continue
            if head == "*D_NET":
                if len(words) != 3 or section not in ("header", "net_end"):
                    raise CheckError(f"{where}: a *D_NET line out of place")
                if cap_scale is None or res_scale is None:
                    raise CheckError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                name = names.get(words[1], plain(words[1]))
                if name in seen:
                    raise CheckError(f"{where}: net {name} is given twice")
                seen.add(name)
                kind = "clock" if name in clocks else "signal"
                sums[kind]["nets"] += 1
                sums[kind]["cap_ff"] += float(words[2]) * cap_scale
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES") and section in ("net", "conn", "cap", "res"):
                section = head[1:].lower()
            elif head == "*END" and section in ("net", "conn", "cap", "res"):
                section = "net_end"
            elif section == "conn" and head in ("*P", "*I"):
                pass
            elif section == "cap" and head.isdigit() and len(words) in (3, 4):
                value = float(words[-1]) * cap_scale
                sums[kind]["ground_ff" if len(words) == 3 else "coupling_ff"] += value
                sums[kind]["couplings"] += len(words) == 4
            elif section == "res" and head.isdigit() and len(words) == 4:
                sums[kind]["res_ohm"] += float(words[3]) * res_scale
                sums[kind]["resistors"] += 1
            else:
                raise CheckError(f"{where}: a line that the reader does not know: {line.strip()[:60]}")
    if design != "cva":
        raise CheckError(f"{path}: the design is {design!r}, not cva")
    if section != "net_end":
        raise CheckError(f"{path}: the file ends inside a net or holds none")
    missing = sorted(clocks - seen)
    if missing:
        raise CheckError(f"{path}: {len(missing)} clock nets of the DEF are missing, such as {missing[0]}")
    return sums, seen


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def reference_of(folder, def_path):
    """Refuse a sign-off folder whose run did not read this DEF."""
    record = folder / "report.json"
    if not record.is_file():
        raise CheckError(f"{record}: no sign-off record, so there is no reference")
    try:
        run = json.loads(record.read_text())
        inputs = run["inputs"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{record}: no inputs list ({error})")
    wanted = sha256(def_path)
    defs = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    if not defs:
        raise CheckError(f"{record}: the sign-off run read no DEF")
    if wanted not in defs.values():
        listed = ", ".join(f"{name} {digest[:12]}" for name, digest in defs.items())
        raise CheckError(f"{record}: the sign-off run read {listed}, not {def_path} ({wanted[:12]})")
    # A run on another layout can list this DEF as the release it is held to, so the
    # number of nets that its parasitics check loaded must be this layout's too
    try:
        items = run["checks"]["parasitics"]["items"]
    except (KeyError, TypeError):
        raise CheckError(f"{record}: the sign-off run holds no parasitics check")
    counts = set()
    for item in items:
        match = re.search(r"of (\d+) loaded nets", item.get("text", ""))
        if not match:
            raise CheckError(f"{record}: parasitics item {item.get('name')} gives no count of loaded nets")
        counts.add(int(match.group(1)))
    if len(counts) != 1:
        raise CheckError(f"{record}: the parasitics check loaded {sorted(counts)} nets at its corners")
    return next(name for name, digest in defs.items() if digest == wanted), counts.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the release's routed DEF")
    parser.add_argument("--reference", required=True, help="sign-off run folder of this layout")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="a SPEF to check against the reference's CORNER.spef")
    parser.add_argument("--res-tolerance", type=float, required=True, help="largest resistance difference, percent")
    parser.add_argument("--cap-tolerance", type=float, required=True, help="largest capacitance difference, percent")
    args = parser.parse_args()

    try:
        def_path = Path(args.def_path)
        folder = Path(args.reference)
        for path in [def_path, folder]:
            if not path.exists():
                raise CheckError(f"{path} is missing")
        read, loaded = reference_of(folder, def_path)
        print(f"check_spef: the reference run {folder} read {read}, this layout, and loaded {loaded} nets")
        nets, clocks = def_nets(def_path)
        print(f"check_spef: {def_path}: {len(nets)} nets, {len(clocks)} of them USE CLOCK")
        checked = []
        for entry in args.spef:
            corner, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--spef {entry}: give CORNER=FILE")
            checked.append((corner, Path(path)))
        references = {}
        for corner in sorted({corner for corner, _ in checked}):
            path = folder / "parasitics" / f"{corner}.spef"
            if not path.is_file():
                raise CheckError(f"{path}: the reference of {corner} is missing")
            references[corner] = (path,) + spef_totals(path, clocks)
        failed = []
        print(f"check_spef: tolerance {args.res_tolerance:.1f}% of resistance and {args.cap_tolerance:.1f}% of "
              "capacitance, on each class")
        print(f"check_spef: {'file':<44}{'class':>7}{'nets':>8}{'R kohm':>11}{'ref':>11}{'dR %':>8}"
              f"{'C pF':>9}{'ref':>9}{'dC %':>8}")
        for corner, path in checked:
            if not path.is_file():
                raise CheckError(f"{path} is missing")
            sums, seen = spef_totals(path, clocks)
            if len(seen) != loaded:
                raise CheckError(f"{path} holds {len(seen)} nets and the reference run loaded {loaded}: "
                                 "the reference is of another layout")
            reference_path, reference, reference_seen = references[corner]
            if seen != reference_seen:
                raise CheckError(f"{path} holds {len(seen)} nets and the reference {reference_path} {len(reference_seen)}, "
                                 f"{len(seen ^ reference_seen)} differ: they are not of one layout")
            for kind in ("signal", "clock"):
                ours, theirs = sums[kind], reference[kind]
                if theirs["res_ohm"] <= 0 or theirs["cap_ff"] <= 0:
                    raise CheckError(f"{reference_path}: the {kind} nets have no resistance or capacitance")
                res_delta = 100.0 * (ours["res_ohm"] / theirs["res_ohm"] - 1.0)
                cap_delta = 100.0 * (ours["cap_ff"] / theirs["cap_ff"] - 1.0)
                bad = abs(res_delta) > args.res_tolerance or abs(cap_delta) > args.cap_tolerance
                name = f"{corner} {path.parent.name}/{path.name}"
                print(f"check_spef: {name[-44:]:<44}{kind:>7}{ours['nets']:>8}{ours['res_ohm'] / 1e3:>11.1f}"
                      f"{theirs['res_ohm'] / 1e3:>11.1f}{res_delta:>+8.1f}{ours['cap_ff'] / 1e3:>9.2f}"
                      f"{theirs['cap_ff'] / 1e3:>9.2f}{cap_delta:>+8.1f}{'  FAIL' if bad else ''}")
                if bad:
                    failed.append(f"{name} {kind}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_spef: FAIL: {error}")
        return 1
    if failed:
        print(f"check_spef: FAIL on {len(failed)}: {'; '.join(failed)}")
        return 1
    print(f"check_spef: PASS, {len(checked)} files within the tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
