"""The patch finder (eco/cone_patch.py) on a hand-written pair of small netlists: an end whose difference
random patterns miss must still be copied, an end that is only restructured must be proved equal and left
out, and an end with a plain difference must be found by simulation."""

import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def liberty(group):
    found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*")))
    assert found, f"no RVT SS Liberty for {group} under {PLATFORM}"
    return found[0]


def run_finder(tmp_path):
    report = tmp_path / "cones.txt"
    tcl = tmp_path / "cones.tcl"
    command = [sys.executable, os.path.join(ROOT, "eco", "cone_patch.py"),
               os.path.join(HERE, "old.v"), os.path.join(HERE, "new.v"),
               os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
               "--report", str(report), "--tcl", str(tcl)]
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        command += ["--liberty", liberty(group)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return report.read_text(), tcl.read_text()


def changed_ends(report):
    ends = {}
    lines = report.split("changed cone ends:\n", 1)[1].split("patch cells by master:", 1)[0]
    for line in lines.splitlines():
        end, kind = line.strip().split(" ", 1)
        ends[end] = kind
    return ends


def test_rare_difference_is_copied(tmp_path):
    report, tcl = run_finder(tmp_path)
    ends = changed_ends(report)
    assert ends.get("y") == "not proved equal", report
    assert "{port {y}" in tcl


def test_restructured_end_is_proved_and_left_out(tmp_path):
    report, _ = run_finder(tmp_path)
    assert "z" not in changed_ends(report), report
    assert "1 are proved equal" in report, report


def test_plain_difference_is_found_by_simulation(tmp_path):
    report, _ = run_finder(tmp_path)
    assert changed_ends(report).get("w") == "differs", report
    assert "of which 1 differ in value" in report, report
