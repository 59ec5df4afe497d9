"""Writes the design description of the patched copy for its sign-off.

Usage: python3 eco/copy_design.py COPY OUTPUT, from the project's root,
with COPY the copy's folder relative to that root.
"""

import json
import sys
from pathlib import Path


def main(copy, output):
    design = json.loads((Path(copy) / "design.json").read_text())

    def moved(path):
        return f"{copy}/{path}"

    # sources, bench and documents come from the copy; the flow and its constraints stay frozen
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]

    # sign-off runs the bench from the project's root, where the default case folder holds the
    # release 1.0 cases, so each run with a case is pointed at the copy's own
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        tests = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        cases = f"{copy}/tests/cases/{tests[0]}" if tests else ""
        if cases and Path(cases).is_dir() and not any(word.startswith("+cases=") for word in words):
            words.append(f"+cases={cases}")
        runs.append(" ".join(words))
    bench["plusargs"] = runs

    for path in design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]:
        if not Path(path).exists():
            print(f"copy_design: {path} is missing", file=sys.stderr)
            return 1

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: wrote {output}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
