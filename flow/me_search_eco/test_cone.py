import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))

import cone  # noqa: E402
from bdd import BDD  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/eco_cone"
PLATFORM = Path(os.environ.get("PLATFORM") or Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2")
LIBERTY = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
CHANGED = "u_hold[0]$_DFF_PN0_"


def read_report(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            figures[words[0]] = int(words[1])
    return figures


# The changed register takes its whole new cone, the other one keeps its
# logic, and the old enable and select go.
def test_patch_is_proved(tmp_path):
    result = subprocess.run(
        [sys.executable, str(Path(__file__).parent / "cone.py"), "--new", str(CASE / "new.v"),
         "--start", str(CASE / "start.v"), "--liberty", str(LIBERTY), "--registers", "u_hold*",
         "--tcl", str(tmp_path / "patch.tcl"), "--report", str(tmp_path / "patch.txt")],
        capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    figures = read_report(tmp_path / "patch.txt")
    assert figures["registers"] == 2
    assert figures["registers_changed"] == 1
    assert figures["cells_added"] == 2
    assert figures["cells_removed"] == 2
    assert figures["proof_faults"] == 0
    script = (tmp_path / "patch.tcl").read_text()
    assert f"rewire {{{CHANGED}}} D" in script
    assert "remove_cell {u_enable}" in script
    assert "remove_cell {u_select}" in script


# The proof compares the patched netlist with the new one, so a patch that
# leaves the register on its old enable must fail it.
def test_proof_finds_a_wrong_patch():
    cells = cone.read_liberty(LIBERTY)
    start = cone.Design.read(CASE / "start.v", cells, {})
    new = cone.Design.read(CASE / "new.v", cells, {})
    registers = sorted(name for name in new.instances if new.cell(name).sequential)
    patch = cone.Patch(start, new, registers, cone.Functions(BDD(100_000), {}))
    assert patch.changed() == [CHANGED]

    build = cone.Build(patch, set())
    load, _ = patch.heads[CHANGED]
    rewires = {load: build.source(patch.goal(CHANGED), patch.data[CHANGED])}
    names = {index: f"eco_cell_{index}" for index in range(len(build.cells))}
    read = {source for _, inputs, _ in build.cells for _, source in inputs if isinstance(source, str)}
    dead = cone.sweep(start, list(rewires), read)
    ends, faults = cone.prove(patch, build, rewires, dead, names)
    assert ends == 1 and faults == []

    rewires[load] = "enable"
    dead = cone.sweep(start, list(rewires), read | {"enable"})
    ends, faults = cone.prove(patch, build, rewires, dead, names)
    assert faults == [f"{CHANGED}/D"]
