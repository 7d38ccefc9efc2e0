import json
import sys
from pathlib import Path

USAGE = "usage: write_designs.py TREE RUNS [FROZEN:ECO]..."

# Design file of the tree: frozen one, and the ECO's beside it
DESIGNS = {"designs/me_search.json": "designs/me_search_eco.json", "design.json": "designs/ganges_me_eco.json"}


def eco_design(design, tree, runs):
    def inside(path):
        return f"{tree}/{path}"

    design = json.loads(json.dumps(design))
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])

    # Sign-off runs the bench from the repository root, so every run names
    # the tree's cases, whose expected results follow the patched model.
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={tree}/tests/cases" for run in runs]
    return design


def main():
    if len(sys.argv) < 3 or not all(pair.count(":") == 1 for pair in sys.argv[3:]):
        sys.exit(USAGE)
    tree = sys.argv[1].rstrip("/")
    runs = [run.strip() for run in sys.argv[2].split(";") if run.strip()]
    designs = dict(pair.split(":") for pair in sys.argv[3:]) or DESIGNS
    for frozen, eco in designs.items():
        design = json.loads(Path(tree, frozen).read_text())
        missing = [run for run in design["bench"]["plusargs"] if run not in runs]
        if missing:
            sys.exit(f"{frozen} has runs that the ECO's runs lack: {missing}")
        for path in design["files"] + design["bench"]["files"]:
            if not Path(tree, path).is_file():
                sys.exit(f"{frozen} names {path}, which the tree does not hold")
        text = json.dumps(eco_design(design, tree, runs), indent=2) + "\n"
        Path(tree, eco).write_text(text)
        print(f"wrote {tree}/{eco}")


if __name__ == "__main__":
    main()
