"""The patch finder (eco/cone_patch.py) on hand-written pairs of small netlists: an end whose difference
random patterns miss must still be copied, an end that is only restructured must be proved equal and left
out, and an end with a plain difference must be found by simulation. A register that the new netlist adds
must be listed with a register on its clock net, its data input copied as a new end and its clock pin left
to the patch; a new register on a clock net that no register of both netlists uses must be refused."""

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


def finder(tmp_path, old, new):
    report = tmp_path / "cones.txt"
    tcl = tmp_path / "cones.tcl"
    command = [sys.executable, os.path.join(ROOT, "eco", "cone_patch.py"), old, new,
               os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
               "--report", str(report), "--tcl", str(tcl)]
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        command += ["--liberty", liberty(group)]
    return subprocess.run(command, capture_output=True, text=True), report, tcl


def run_finder(tmp_path, old="old.v", new="new.v"):
    result, report, tcl = finder(tmp_path, os.path.join(HERE, old), os.path.join(HERE, new))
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


def test_new_register_is_listed_and_clocked_like_a_base_register(tmp_path):
    report, tcl = run_finder(tmp_path, "old_register.v", "new_register.v")
    ends = changed_ends(report)
    assert ends.get("\\u_b.copy_reg[0]/D") == "new", report
    assert "\\u_b.copy_reg[0]/CLK" not in ends, report
    assert ends.get("v") == "differs", report
    registers = tcl.split("set eco_patch_registers {", 1)[1].split("}\nset eco_patch_cells", 1)[0]
    assert registers.split() == ["{{u_b.copy_reg\\[0\\]}", "DFFHQNx1_ASAP7_75t_R", "{u_b.keep_reg}}"], registers
    assert "{pin {u_b.copy_reg\\[0\\]} QN}" in tcl, tcl
    assert "{pin {u_b.copy_reg\\[0\\]} CLK" not in tcl, tcl


def test_new_register_on_an_unknown_clock_is_refused(tmp_path):
    text = open(os.path.join(HERE, "new_register.v")).read()
    bad = text.replace(".CLK(clk), .D(copy_d)", ".CLK(a), .D(copy_d)")
    assert bad != text
    path = tmp_path / "new_register_bad_clock.v"
    path.write_text(bad)
    result, _, _ = finder(tmp_path, os.path.join(HERE, "old_register.v"), str(path))
    assert result.returncode != 0
    assert "clocks no register of both netlists" in result.stdout + result.stderr
