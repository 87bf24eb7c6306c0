#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_derive_stack.py  derived metal stack against the installed kit
# ------------------------------------------------------------------

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
# The cost-down stack's layers, and V9 and Pad, which stand on M9
REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
NAMED = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RCX_RULES = "rcx_patterns.rules"

# What the derivation must take out, written out in full
GONE_FROM_LEF = {"LAYER V7", "LAYER M8", "LAYER V8", "LAYER M9", "LAYER V9", "LAYER Pad",
                 "VIA VIA78", "VIA VIA89", "VIA VIA9Pad",
                 "VIARULE M8_M7", "VIARULE M9_M8", "VIARULE Pad_M9"}
GONE_FROM_TCL = {"openRoad/make_tracks.tcl": ["Pad", "M9", "M8"], "setRC.tcl": ["V7", "V8"]}
RCX_LEVELS = {0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 5, 6: 6, 7: 7, 8: None, 9: None, 10: None}
RCX_LAYER_COUNT = 7
DERIVED = {TECH_LEF, RCX_RULES, *GONE_FROM_TCL}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def lef_items(text):
    """Top-level statements as single items, every other line as its own item."""
    lines = text.splitlines(keepends=True)
    items, index = [], 0
    while index < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            items.append((None, lines[index]))
            index += 1
            continue
        last = index
        while last < len(lines) and not re.match(r"^END\s+" + re.escape(match.group(2)) + r"\s*$", lines[last]):
            last += 1
        items.append((f"{match.group(1)} {match.group(2)}", "".join(lines[index:last + 1])))
        index = last + 1
    return items


def expected_lef(kit_text):
    kept, after_gone = [], False
    for name, text in lef_items(kit_text):
        if name in GONE_FROM_LEF:
            after_gone = True
            continue
        if after_gone and name is None and not text.strip():
            continue
        after_gone = False
        kept.append(text)
    return "".join(kept)


def rcx_sections(text):
    sections = []
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal ") or line.startswith("END DensityModel") or not sections:
            sections.append([line])
        else:
            sections[-1].append(line)
    return sections


def expected_rcx(kit_text):
    kept = []
    for section in rcx_sections(kit_text):
        header = section[0]
        if header.startswith("Metal "):
            words = header.split()
            levels = [int(word) for word in words[1:] if word.isdigit()]
            if any(RCX_LEVELS[level] is None for level in levels):
                continue
            words = [str(RCX_LEVELS[int(word)]) if word.isdigit() else word for word in words]
            header = " ".join(words) + "\n"
        kept.append(header + "".join(section[1:]))
    text = "".join(kept)
    return re.sub(r"(?m)^LayerCount \d+$", f"LayerCount {RCX_LAYER_COUNT}", text, count=1)


def first_difference(expected, actual):
    for number, (want, got) in enumerate(zip(expected.splitlines(), actual.splitlines()), start=1):
        if want != got:
            return f"line {number}: expected '{want.strip()}', found '{got.strip()}'"
    return f"length differs ({len(expected.splitlines())} lines expected, {len(actual.splitlines())} found)"


def files_of(folder):
    return {path.relative_to(folder).as_posix() for path in folder.rglob("*") if not path.is_dir()}


def compare(kit, copy):
    """Faults of the copy against the kit; empty when the copy is right."""
    faults = []
    kit_files, copy_files = files_of(kit), files_of(copy)
    faults += [f"missing {name}" for name in sorted(kit_files - copy_files)]
    faults += [f"extra {name}" for name in sorted(copy_files - kit_files)]

    for name in sorted((kit_files & copy_files) - DERIVED):
        same = os.path.realpath(kit / name) == os.path.realpath(copy / name)
        if not same and not filecmp.cmp(kit / name, copy / name, shallow=False):
            faults.append(f"{name} differs from the kit")

    for name in sorted(DERIVED & copy_files):
        kit_text, copy_text = (kit / name).read_text(), (copy / name).read_text()
        if name == TECH_LEF:
            expected = expected_lef(kit_text)
            gone = {item for item, _ in lef_items(kit_text)} - {item for item, _ in lef_items(copy_text)}
            if gone != GONE_FROM_LEF:
                faults.append(f"{name}: removed {sorted(gone)}, expected {sorted(GONE_FROM_LEF)}")
        elif name == RCX_RULES:
            expected = expected_rcx(kit_text)
        else:
            expected = "".join(line for line in kit_text.splitlines(keepends=True) if not NAMED.search(line))
            removed = [NAMED.search(line).group() for line in kit_text.splitlines() if NAMED.search(line)]
            if removed != GONE_FROM_TCL[name]:
                faults.append(f"{name}: lines naming {removed} in the kit, expected {GONE_FROM_TCL[name]}")
        if copy_text != expected:
            faults.append(f"{name}: {first_difference(expected, copy_text)}")
        if name != RCX_RULES and NAMED.search(copy_text):
            faults.append(f"{name} still names {NAMED.search(copy_text).group()}")
    return faults


# ------------------------------------------------------------------
# OpenROAD reads the technology with the cells
# ------------------------------------------------------------------

READ_SCRIPT = """
read_lef {platform}/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob {platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {{ read_lef $lef }}
read_lef {platform}/lef/fakeram_256x64.lef
read_lef {platform}/lef/fakeram_256x128.lef
set tech [[ord::get_db] getTech]
puts "LAYERS [lmap layer [$tech getLayers] {{$layer getName}}]"
puts "VIAS [lmap via [$tech getVias] {{$via getName}}]"
puts "RULES [lmap rule [$tech getViaGenerateRules] {{$rule getName}}]"
puts "MASTERS [tcl::mathop::+ {{*}}[lmap lib [[ord::get_db] getLibs] {{llength [$lib getMasters]}}]]"
"""


def openroad_read(platform, folder):
    script = folder / f"read_{platform.name}.tcl"
    script.write_text(READ_SCRIPT.format(platform=platform))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=120)
    log = result.stdout + result.stderr
    found = dict(re.findall(r"(?m)^(LAYERS|VIAS|RULES|MASTERS) ?(.*)$", log))
    problems = re.findall(r"(?m)^.*\[(?:ERROR|WARNING).*$", log)
    if result.returncode != 0 or len(found) != 4:
        problems.append(f"openroad exited {result.returncode} without the layer list")
    return found, problems


def check_openroad(kit, copy, folder):
    faults = []
    kit_found, kit_problems = openroad_read(kit, folder)
    copy_found, copy_problems = openroad_read(copy, folder)
    faults += [f"openroad on the copy: {line}" for line in copy_problems]
    if kit_problems:
        faults.append(f"openroad on the kit: {kit_problems[0]}")
    if faults:
        return faults
    for key in ("LAYERS", "VIAS", "RULES"):
        gone = {name.split()[1] for name in GONE_FROM_LEF if name.split()[0] == {"LAYERS": "LAYER", "VIAS": "VIA", "RULES": "VIARULE"}[key]}
        expected = [name for name in kit_found[key].split() if name not in gone]
        if copy_found[key].split() != expected:
            faults.append(f"openroad reads {key.lower()} {copy_found[key]}, expected {' '.join(expected)}")
    if copy_found["MASTERS"] != kit_found["MASTERS"]:
        faults.append(f"openroad reads {copy_found['MASTERS']} masters, the kit {kit_found['MASTERS']}")
    return faults


# ------------------------------------------------------------------
# Extraction on a probe layout
# ------------------------------------------------------------------

# Six nets side by side on each of M1 to M7, so that every level and its
# neighbours above and below are read from the rules
PROBE_LAYERS = {"M1": (False, 36), "M2": (True, 36), "M3": (False, 36), "M4": (True, 48),
                "M5": (False, 48), "M6": (True, 64), "M7": (False, 64)}

EXTRACT_SCRIPT = """
read_lef {lef}
read_def {probe}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
"""


def wire(layer, horizontal, offset, start, end):
    ends = f"( {start} {offset} ) ( {end} {offset} )" if horizontal else f"( {offset} {start} ) ( {offset} {end} )"
    return f"{layer} {ends}"


def probe_nets():
    nets = []
    for net in range(6):
        wires = [wire(layer, horizontal, 2000 + net * pitch * 2, 2000, 18000)
                 for layer, (horizontal, pitch) in PROBE_LAYERS.items()]
        nets.append(f"- n{net}\n  + ROUTED " + "\n  NEW ".join(wires) + " ;")
    return nets


def layout_def(nets, grid=False):
    lines = ["VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;"]
    if grid:
        lines += ["GCELLGRID X 0 DO 11 STEP 2000 ;", "GCELLGRID Y 0 DO 11 STEP 2000 ;"]
    lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def probe_def():
    return layout_def(probe_nets())


def extract(folder, name, lef, rules):
    folder.mkdir(parents=True, exist_ok=True)
    probe = folder / "probe.def"
    if not probe.exists():
        probe.write_text(probe_def())
    spef = folder / f"{name}.spef"
    script = folder / f"extract_{name}.tcl"
    script.write_text(EXTRACT_SCRIPT.format(lef=lef, probe=probe, rules=rules, spef=spef))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=120)
    if result.returncode != 0 or not spef.exists():
        return None, f"extraction {name} exited {result.returncode}: {(result.stdout + result.stderr).strip()[-300:]}"
    values = [line for line in spef.read_text().splitlines() if not line.startswith("*DATE")]
    return values, None


def check_extraction(kit, copy, folder):
    """The derived LEF and rules must extract the probe exactly as the kit does."""
    kit_spef, problem = extract(folder, "kit", kit / TECH_LEF, kit / RCX_RULES)
    if problem:
        return [problem]
    copy_spef, problem = extract(folder, "derived", copy / TECH_LEF, copy / RCX_RULES)
    if problem:
        return [problem]
    if copy_spef != kit_spef:
        return [f"probe parasitics differ from the kit's: {first_difference(chr(10).join(kit_spef), chr(10).join(copy_spef))}"]
    return []


# ------------------------------------------------------------------
# Router's checker on the probe
# ------------------------------------------------------------------

# The probe gets a via stack from M1 to M7, and on every layer one short wire
# a quarter pitch too close to n5. The kit's technology must then give one
# spacing marker per layer, so agreeing with it is more than two empty reports.
VIA_STACK = """- stack
  + ROUTED M1 ( 10000 9000 ) ( 10000 10000 ) VIA12
  NEW M2 ( 9000 10000 ) ( 10000 10000 ) VIA23
  NEW M3 ( 10000 9000 ) ( 10000 10000 ) VIA34
  NEW M4 ( 9000 10000 ) ( 10000 10000 ) VIA45
  NEW M5 ( 10000 9000 ) ( 10000 10000 ) VIA56
  NEW M6 ( 9000 10000 ) ( 10000 10000 ) VIA67
  NEW M7 ( 10000 10000 ) ( 10000 11000 ) ;"""


def router_probe_def():
    near = []
    for layer, (horizontal, pitch) in PROBE_LAYERS.items():
        offset = 2000 + 5 * pitch * 2 + pitch * 3 // 4
        near.append(f"- near_{layer}\n  + ROUTED {wire(layer, horizontal, offset, 4000, 6000)} ;")
    return layout_def(probe_nets() + near + [VIA_STACK], grid=True)


CHECK_SCRIPT = """
read_lef {platform}/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob {platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {{ read_lef $lef }}
read_lef {platform}/lef/fakeram_256x64.lef
read_lef {platform}/lef/fakeram_256x128.lef
read_def {probe}
drt::check_drc -output_file {report} -marker_name probe
puts "MARKERS [[[ord::get_db_block] findMarkerCategory probe] getMarkerCount]"
"""

MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = (.+) on Layer (\S+)")


def router_check(platform, folder, name):
    """Markers of the router's checker on the probe, or a problem."""
    folder.mkdir(parents=True, exist_ok=True)
    probe = folder / "router_probe.def"
    if not probe.exists():
        probe.write_text(router_probe_def())
    report = folder / f"drc_{name}.rpt"
    report.unlink(missing_ok=True)
    script = folder / f"drc_{name}.tcl"
    script.write_text(CHECK_SCRIPT.format(platform=platform, probe=probe, report=report))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    errors = re.findall(r"(?m)^.*\[ERROR.*$", log)
    count = re.search(r"(?m)^MARKERS (\d+)$", log)
    if result.returncode != 0 or errors or not count:
        return None, f"router's checker on {name} exited {result.returncode}: {(errors or [log.strip()[-300:]])[0]}"
    markers = sorted(MARKER.findall(report.read_text())) if report.exists() else []
    if len(markers) != int(count.group(1)):
        return None, f"router's checker on {name}: {count.group(1)} markers, {len(markers)} read from {report.name}"
    return markers, None


def check_router(kit, copy, folder):
    """The router's checker must accept the copy and mark the probe exactly as on the kit."""
    kit_markers, problem = router_check(kit, folder, "kit")
    if problem:
        return [problem]
    marked = {layer for kind, sources, box, layer in kit_markers if kind == "Metal Spacing" and "near_" in sources}
    if marked != set(PROBE_LAYERS):
        return [f"router's checker on kit marks the close wires on {sorted(marked)}, not on {sorted(PROBE_LAYERS)}"]
    copy_markers, problem = router_check(copy, folder, "copy")
    if problem:
        return [problem]
    if copy_markers != kit_markers:
        extra = [marker for marker in copy_markers if marker not in kit_markers]
        missing = [marker for marker in kit_markers if marker not in copy_markers]
        return [f"router's checker gives {len(copy_markers)} markers on the copy, {len(kit_markers)} on the kit; "
                f"first extra {extra[:1]}, first missing {missing[:1]}"]
    return []


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def damage_keep_v7(copy, kit):
    """Put the V7 layer back after M7, as a derivation that missed it would."""
    lef = copy / TECH_LEF
    v7 = re.search(r"(?ms)^LAYER V7$.*?^END V7\n", (kit / TECH_LEF).read_text()).group()
    text = lef.read_text().replace("END M7\n\n", "END M7\n\n" + v7 + "\n", 1)
    lef.write_text(text)


def damage_keep_pad(copy, kit):
    """Put V9 and Pad back above M7, as a copy that removes only M8, M9, V7 and V8 has them."""
    lef = copy / TECH_LEF
    above = re.search(r"(?ms)^LAYER V9$.*?^END Pad\n", (kit / TECH_LEF).read_text()).group()
    text = lef.read_text().replace("END M7\n\n", "END M7\n\n" + above + "\n", 1)
    lef.write_text(text)


def kit_without_via67(kit, folder):
    """A kit whose technology LEF lacks VIA67, so that V6 keeps no via."""
    (folder / "lef").mkdir(parents=True)
    lef = (kit / TECH_LEF).read_text()
    lef = re.sub(r"(?ms)^VIA VIA67 .*?^END VIA67\n\n", "", lef, count=1)
    (folder / TECH_LEF).write_text(lef)
    for name in ("rcx_patterns.rules", "setRC.tcl", "openRoad"):
        (folder / name).symlink_to(kit / name)
    return folder


def damage_other_line(copy, kit):
    """Change a line that the derivation must leave alone."""
    target = copy / "fastroute.tcl"
    text = target.read_text()
    target.unlink()
    target.write_text(text.replace("0.25", "0.30", 1))


def main():
    flow_home = os.environ.get("FLOW_HOME")
    parser = argparse.ArgumentParser(description="Compare the derived stack with the kit.")
    parser.add_argument("--kit", default=flow_home and f"{flow_home}/platforms/asap7")
    parser.add_argument("--copy", help="also judge this existing copy (such as build/platform/asap7_m7)")
    args = parser.parse_args()
    if not args.kit or not Path(args.kit, TECH_LEF).is_file():
        print("FAIL kit: no installed ASAP7 platform (set FLOW_HOME or give --kit)")
        print("0 passed, 1 failed")
        return 1
    kit = Path(args.kit)

    results = []

    def record_rejected(name, faults, kit_side):
        # A run that fails on the kit proves nothing about the damaged copy
        on_kit = [fault for fault in faults if fault.startswith(kit_side)]
        record(name, on_kit or faults, expect_faults=not on_kit)

    def record(name, faults, expect_faults=False):
        passed = bool(faults) == expect_faults
        results.append(passed)
        note = f" ({len(faults)} fault{'' if len(faults) == 1 else 's'}, as expected)" if expect_faults and faults else ""
        print(f"{'PASS' if passed else 'FAIL'} {name}{note}")
        if not passed or expect_faults:
            for fault in faults[:8]:
                print(f"    {fault}")

    with tempfile.TemporaryDirectory(prefix="stack_") as scratch:
        scratch = Path(scratch)
        copy = scratch / "asap7_m7"
        run = subprocess.run([sys.executable, str(HERE / "derive_stack.py"), "--kit", str(kit), "--out", str(copy)],
                             capture_output=True, text=True)
        if run.returncode != 0:
            record("derivation", [run.stderr.strip() or f"exit {run.returncode}"])
        else:
            record("derived copy against the kit", compare(kit, copy))
            record("openroad reads the derived technology with the cells", check_openroad(kit, copy, scratch))
            record("derived LEF and rules extract the probe as the kit does", check_extraction(kit, copy, scratch))
            record("router's checker takes the derived LEF and marks the probe as on the kit",
                   check_router(kit, copy, scratch / "router"))

            # The router's checker skips a cut layer with no routing layer above
            # it, so only the comparison catches a V7 left on top of M7
            damages = (("copy with V7 left in", damage_keep_v7, False),
                       ("copy with V9 and Pad left above M7", damage_keep_pad, True),
                       ("copy with an unrelated line changed", damage_other_line, False))
            for name, damage, routed in damages:
                bad = scratch / name.replace(" ", "_")
                shutil.copytree(copy, bad, symlinks=True)
                damage(bad, kit)
                record(f"{name} is rejected", compare(kit, bad), expect_faults=True)
                if routed:
                    record_rejected(f"router's checker rejects the {name}",
                                    check_router(kit, bad, scratch / f"router_{bad.name}"), "router's checker on kit")

            no_via = kit_without_via67(kit, scratch / "kit_without_via67")
            run = subprocess.run([sys.executable, str(HERE / "derive_stack.py"), "--kit", str(no_via),
                                  "--out", str(scratch / "from_kit_without_via67")], capture_output=True, text=True)
            refused = run.returncode == 1 and "cut layer V6 with no via" in run.stderr
            record("derivation refuses a kit whose V6 has no via",
                   [] if refused else [f"exit {run.returncode}: {(run.stderr or run.stdout).strip()}"])
            if refused:
                print(f"    {run.stderr.strip()}")

            # The kit's rules index M8 and M9 at levels 8 and 9, so beside the
            # derived LEF they must give other parasitics
            kept_rules = scratch / "copy_with_kit_rules"
            shutil.copytree(copy, kept_rules, symlinks=True)
            shutil.copy(kit / RCX_RULES, kept_rules / RCX_RULES)
            record("copy with the kit's extraction rules is rejected", compare(kit, kept_rules), expect_faults=True)
            record_rejected("probe extraction with the kit's rules is rejected",
                            check_extraction(kit, kept_rules, scratch / "kit_rules"), "extraction kit")

        if args.copy:
            given = Path(args.copy)
            record(f"{args.copy} against the kit", compare(kit, given))
            record(f"router's checker on {args.copy}", check_router(kit, given, scratch / "router_given"))
            record(f"{args.copy} extracts the probe as the kit does", check_extraction(kit, given, scratch / "given"))

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
