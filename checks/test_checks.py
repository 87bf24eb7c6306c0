#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_checks.py  own checks on generated good and bad inputs
# ------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def netlist(slvt, other):
    cells = [f"  INVx1_ASAP7_75t_SL u_slvt_{index} (.A(a), .Y(y_s{index}));" for index in range(slvt)]
    cells += [f"  NAND2xp5_ASAP7_75t_L u_lvt_{index} (.A(a), .B(a), .Y(y_l{index}));" for index in range(other)]
    cells += ["  TAPCELL_ASAP7_75t_R u_tap_0 ();",
              "  fakeram_256x64 u_ram (.clk(a));"]
    return "module btb (a);\n  input a;\n" + "\n".join(cells) + "\nendmodule\n"


def components(masters, declared):
    lines = ["VERSION 5.8 ;", "DESIGN btb ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 10000 10000 ) ;", f"COMPONENTS {declared} ;"]
    lines += [f"    - u_{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

def gds(path, layers):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("btb")
    for layer, datatype in layers:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 400, 400))
    layout.write(str(path))


def grid_def(m7_width, with_m7=True):
    """A 340 x 100 um floorplan with M6 and M7 straps of both nets every 40 um."""
    scale = 1000
    lines = ["VERSION 5.8 ;", "DESIGN btb ;", f"UNITS DISTANCE MICRONS {scale} ;",
             "DIEAREA ( 0 0 ) ( 340000 100000 ) ;"]
    lines += [f"ROW ROW_{index} asap7sc7p5t 5000 {5000 + 270 * index} {'FS' if index % 2 else 'N'} DO 6111 BY 1 STEP 54 0 ;"
              for index in range(333)]
    lines += ["TRACKS Y 16 DO 1562 STEP 64 LAYER M6 ;", "TRACKS X 16 DO 5312 STEP 64 LAYER M7 ;",
              "SPECIALNETS 2 ;"]
    for net, first in (("VDD", 20000), ("VSS", 40000)):
        wires = [f"NEW M6 544 + SHAPE STRIPE ( 5000 {y} ) ( 335000 {y} )" for y in range(first, 95000, 40000)]
        if with_m7:
            wires += [f"NEW M7 {m7_width} + SHAPE STRIPE ( {x} 5000 ) ( {x} 95000 ) via6_example"
                      for x in range(first, 335000, 40000)]
        wires[0] = "+ ROUTED " + wires[0][4:]
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines += [f"      {wire}" for wire in wires]
        lines.append("      ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def run(script, *arguments):
    result = subprocess.run([sys.executable, str(HERE / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=300)
    figures = dict(re.findall(r"(?m)^FIGURE (\S+) (\S+)$", result.stdout))
    return result.returncode, figures, (result.stdout + result.stderr).strip()


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    lef = Path("build/platform/asap7_m7") / TECH_LEF
    if not lef.is_file():
        lef = Path(flow_home, "platforms/asap7", TECH_LEF)
    results = []

    def expect(name, outcome, wanted_exit, figure=None):
        code, figures, text = outcome
        passed = code == wanted_exit and (figure is None or figure in figures)
        results.append(passed)
        shown = f" ({figure} {figures[figure]})" if figure in figures else ""
        print(f"{'PASS' if passed else 'FAIL'} {name}: exit {code}, expected {wanted_exit}{shown}")
        if not passed:
            print("    " + text.replace("\n", "\n    "))

    with tempfile.TemporaryDirectory(prefix="checks_") as scratch:
        scratch = Path(scratch)

        # SLVT share
        (scratch / "slvt_30.v").write_text(netlist(3, 7))
        (scratch / "slvt_40.v").write_text(netlist(4, 6))
        (scratch / "slvt_unknown.v").write_text(netlist(1, 1).replace("NAND2xp5_ASAP7_75t_L", "NAND2_X1"))
        (scratch / "slvt_20.def").write_text(components(["INVx1_ASAP7_75t_SL"] + ["INVx1_ASAP7_75t_R"] * 4, 5))
        (scratch / "slvt_short.def").write_text(components(["INVx1_ASAP7_75t_SL"] * 3, 5))
        expect("slvt_share on 3 of 10 cells", run("slvt_share.py", scratch / "slvt_30.v"), 0, "slvt_share_pct")
        expect("slvt_share on 4 of 10 cells fails", run("slvt_share.py", scratch / "slvt_40.v"), 1, "slvt_share_pct")
        expect("slvt_share on a DEF of 1 in 5", run("slvt_share.py", scratch / "slvt_20.def"), 0, "slvt_share_pct")
        expect("slvt_share on an unknown cell fails", run("slvt_share.py", scratch / "slvt_unknown.v"), 2)
        expect("slvt_share on a cut-off DEF fails", run("slvt_share.py", scratch / "slvt_short.def"), 2)
        expect("slvt_share on a missing file fails", run("slvt_share.py", scratch / "none.v"), 2)

        # Layers in the GDS
        try:
            gds(scratch / "clean.gds", [(19, 0), (70, 0)])
            gds(scratch / "v7.gds", [(19, 0), (70, 0), (75, 0)])
            gds(scratch / "m9_pin.gds", [(19, 0), (90, 251)])
            gds(scratch / "empty.gds", [(235, 0)])
        except ImportError:
            print("FAIL gds_layers cases: the klayout Python module is missing")
            results.append(False)
        else:
            expect("gds_layers on M1 and M7 only", run("gds_layers.py", scratch / "clean.gds"), 0, "gds_shapes_m8_m9_v7_v8")
            expect("gds_layers on a V7 shape fails", run("gds_layers.py", scratch / "v7.gds"), 1, "gds_shapes_m8_m9_v7_v8")
            expect("gds_layers on an M9 pin fails", run("gds_layers.py", scratch / "m9_pin.gds"), 1, "gds_shapes_m8_m9_v7_v8")
            expect("gds_layers on a GDS without metal fails", run("gds_layers.py", scratch / "empty.gds"), 2)
        (scratch / "text.gds").write_text("not a GDS\n")
        expect("gds_layers on a file that is no GDS fails", run("gds_layers.py", scratch / "text.gds"), 2)

        # GDS digest: a stream written again at another time has the same
        # digest, one with a shape point moved or cut short has not
        try:
            gds(scratch / "digest.gds", [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0)])
        except ImportError:
            print("FAIL gds_digest cases: the klayout Python module is missing")
            results.append(False)
        else:
            stream = bytearray((scratch / "digest.gds").read_bytes())
            code, _, text = run("gds_digest.py", scratch / "digest.gds")
            released = re.search(r": ([0-9a-f]{64}) ", text)
            expect("gds_digest reads a stream", (code, {}, text), 0)
            released = released.group(1) if released else "0" * 64
            later = bytearray(stream)
            header = 6  # the HEADER record comes first, then BGNLIB with its two dates
            if later[header + 2:header + 4] != b"\x01\x02":
                print("FAIL gds_digest cases: the written stream does not start with HEADER and BGNLIB")
                results.append(False)
            later[header + 4:header + 28] = bytes(range(1, 25))
            (scratch / "digest_later.gds").write_bytes(later)
            expect("gds_digest passes the stream written at another date",
                   run("gds_digest.py", scratch / "digest_later.gds", "--expect", released), 0)
            run("gds_digest.py", scratch / "digest.gds", "--damage", scratch / "digest_moved.gds")
            expect("gds_digest fails the stream with a point moved",
                   run("gds_digest.py", scratch / "digest_moved.gds", "--expect", released), 1)
            (scratch / "digest_cut.gds").write_bytes(stream[:len(stream) // 2])
            expect("gds_digest fails a stream cut short", run("gds_digest.py", scratch / "digest_cut.gds"), 1)

        # Release copy: equal folders pass; a changed source file, another
        # design field, a clock at the wrong period or a missing file fail
        def release_folder(name, period, top="btb", rtl="module btb;\nendmodule\n"):
            folder = scratch / name
            (folder / "src" / "rtl").mkdir(parents=True)
            (folder / "src" / "rtl" / "btb.sv").write_text(rtl)
            design = {"top": top, "clocks": [{"port": "clk", "period_ns": period, "target_ns": period}]}
            (folder / "src" / "design.json").write_text(json.dumps(design))
            (folder / "final.def").write_text("DESIGN btb ;\n")
            return folder
        source = release_folder("rel_source", 1.0)
        copy = release_folder("rel_copy", 1.176)
        arguments = ["--source", source, "--files", "final.def", "--clock", "clk", "1.176"]
        expect("release_copy on an equal copy", run("release_copy.py", *arguments, "--copy", copy), 0)
        expect("release_copy with the clock at another period fails",
               run("release_copy.py", *arguments[:-1], "1.0", "--copy", copy), 1)
        expect("release_copy with a changed RTL file fails",
               run("release_copy.py", *arguments, "--copy", release_folder("rel_rtl", 1.176, rtl="module x;\n")), 1)
        expect("release_copy with another design field fails",
               run("release_copy.py", *arguments, "--copy", release_folder("rel_top", 1.176, top="other")), 1)
        (copy / "final.def").unlink()
        expect("release_copy with a layout file missing fails", run("release_copy.py", *arguments, "--copy", copy), 1)

        # Strap share
        (scratch / "grid.def").write_text(grid_def(544))
        (scratch / "grid_wide.def").write_text(grid_def(6000))
        (scratch / "grid_no_m7.def").write_text(grid_def(544, with_m7=False))
        expect("strap_share on 0.544 um straps", run("strap_share.py", scratch / "grid.def", "--lef", lef), 0, "strap_share_m7_pct")
        expect("strap_share on 6 um M7 straps fails", run("strap_share.py", scratch / "grid_wide.def", "--lef", lef), 1, "strap_share_m7_pct")
        expect("strap_share without M7 straps fails", run("strap_share.py", scratch / "grid_no_m7.def", "--lef", lef), 2)
        expect("strap_share on a netlist fails", run("strap_share.py", scratch / "slvt_30.v", "--lef", lef), 2)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
