#!/usr/bin/env python3
"""Write the design and sign-off files of each ECO request.

An ECO request in eco/NAME/ changes RTL files of one level. For each speed
grade, its design file is the grade's design file of the level with those
files taken from eco/NAME/, and its sign-off configuration is the grade's
configuration of the level, judging the ECO'd layout of the grade's build
(build/LEVEL/eco/NAME/, or build/g1250/LEVEL/eco/NAME/ for the 1.25 GHz
grade) against the routed base of that build that [frozen] names. The files
of the product are designs/eco_NAME.json and signoff/eco_NAME.toml, and the
grade's end in _1250. A request may bring bench files (tb), kept under
eco/NAME/ at the paths of their namesakes, and bench runs (plusargs) that
follow the level's own runs; the grade's runs take its clock as the grade's
design file does. The files written here are generated: edit the level's
files or the request and run this script again.

    python3 scripts/eco_designs.py           write the files of every request
    python3 scripts/eco_designs.py --check   fail if a committed file differs
    python3 scripts/eco_designs.py --check --request NAME   the same for one request
"""
import argparse
import json
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Speed grades: file suffix, build folder, design file of each level, the
# words that the title gives the grade and what each bench run adds
GRADES = [
    ("", "build", {"mlse_top": "design.json", "mlse_tile": "designs/mlse_tile.json"}, "", ""),
    ("_1250", "build/g1250", {"mlse_top": "designs/mlse_top_1250.json", "mlse_tile": "designs/mlse_tile_1250.json"},
     " of the 1.25 GHz grade", " +period_ns=0.8"),
]

FROZEN = """
# Metal-only ECO: every cell, place, pin and the outline as in the routed
# base, and the base layers unchanged
[frozen]
start = "{build}/{level}/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells of the base and changes only wires and vias from V1 up"
"""


def fail(message):
    raise SystemExit(f"eco_designs: FAIL: {message}")


def bench_of(root, name, design, source, changed, bench_files, runs, run_suffix):
    """Take the level's bench with the request's RTL, bench files and runs"""
    bench = design["bench"]
    prefix = f"eco/{name}/"

    # Swap in the changed RTL and bench files
    files = bench["files"]
    includes = bench["inc"]
    for path in bench_files:
        if path not in files and str(Path(path).parent) not in includes:
            fail(f"{name} brings bench file {path}, which the bench of {source} neither lists nor includes")
        if path in changed:
            fail(f"{name} lists {path} as both RTL and bench file")
    bench["files"] = [prefix + path if path in changed or path in bench_files else path for path in files]

    # Move an include folder whose header the request brings. A header left
    # behind in it would no longer be found, so that fails.
    moved = sorted({str(Path(path).parent) for path in bench_files if path not in files})
    for include in moved:
        left = [str(header.relative_to(root)) for header in sorted((root / include).iterdir()) if header.is_file()]
        left = [path for path in left if path not in files and path not in bench_files]
        if left:
            fail(f"{name} moves the bench's include folder {include} but not {', '.join(left)}")
    bench["inc"] = [prefix + include if include in moved else include for include in includes]

    # Add the request's runs after the level's own
    for run in runs:
        if not isinstance(run, str) or "period_ns" in run:
            fail(f"{name} adds the bench run '{run}', which is not a string or sets its own period")
    bench["plusargs"] = bench["plusargs"] + [run + run_suffix for run in runs]


def eco_files(root, name):
    folder = root / "eco" / name
    request = tomllib.loads((folder / "request.toml").read_text())
    level = request["level"]
    changed = request["rtl"]
    bench_files = request.get("tb", [])
    runs = request.get("plusargs", [])
    if not isinstance(bench_files, list) or not isinstance(runs, list):
        fail(f"{name}: tb and plusargs must be lists")
    for path in changed + bench_files:
        if not (folder / path).is_file():
            fail(f"{name} lists {path}, but eco/{name}/{path} is missing")
    files = {}
    for suffix, build, designs, grade, run_suffix in GRADES:
        source = designs[level]
        design = json.loads((root / source).read_text())
        for path in changed:
            if path not in design["files"]:
                fail(f"{name} changes {path}, which {source} does not list")
        design["files"] = [f"eco/{name}/{path}" if path in changed else path for path in design["files"]]
        bench_of(root, name, design, source, changed, bench_files, runs, run_suffix)
        design_file = f"designs/eco_{name}{suffix}.json"
        files[design_file] = json.dumps(design, indent=2) + "\n"

        # Take the grade's configuration with the ECO's design and layout
        base = f"signoff/{level}{suffix}.toml"
        config = (root / base).read_text()
        replacements = [
            (f'design = "{source}"', f'design = "{design_file}"'),
            (f'synth = "{build}/{level}/synth.v"', f'synth = "{build}/{level}/eco/{name}/synth.v"'),
            (f'def = "{build}/{level}/final.def"', f'def = "{build}/{level}/eco/{name}/final.def"'),
            (f'gds = "{build}/{level}/final.gds"', f'gds = "{build}/{level}/eco/{name}/final.gds"'),
        ]
        for old, new in replacements:
            if config.count(old) != 1:
                fail(f"{base} has not exactly one '{old}'")
            config = config.replace(old, new)

        # Put the ECO's title in place of the configuration's leading comments
        lines = config.splitlines()
        if not lines[0].startswith("#"):
            fail(f"{base} has no title line")
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        note = textwrap.wrap(f"Generated by scripts/eco_designs.py from {base} and eco/{name}/request.toml, "
                             f"together with {design_file}, which it names.", 76)
        title = (f"# ECO request {name} on the {level} base{grade}: sign-off configuration\n#\n"
                 + "".join(f"# {line}\n" for line in note))
        files[f"signoff/eco_{name}{suffix}.toml"] = (title + "\n".join(lines) + "\n"
                                                     + FROZEN.format(build=build, level=level))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--request", help="the one request to write or compare")
    args = parser.parse_args()
    requests = sorted(path.parent.name for path in (args.root / "eco").glob("*/request.toml"))
    if not requests:
        print("eco_designs: FAIL: no request in eco/")
        return 1
    if args.request:
        if args.request not in requests:
            print(f"eco_designs: FAIL: no request eco/{args.request}/request.toml")
            return 1
        requests = [args.request]
    failed = False
    for name in requests:
        for target, text in eco_files(args.root, name).items():
            path = args.root / target
            if args.check:
                if not path.exists() or path.read_text() != text:
                    print(f"eco_designs: FAIL: {target} differs from what eco/{name} gives; run scripts/eco_designs.py")
                    failed = True
                else:
                    print(f"eco_designs: {target} matches eco/{name}")
            else:
                path.write_text(text)
                print(f"eco_designs: wrote {target} for eco/{name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
