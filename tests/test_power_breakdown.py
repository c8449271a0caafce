"""The power breakdown passes a good sign-off power table and fails a bad one."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")
CASE = os.path.join(ROOT, "tests", "cases", "power_breakdown")


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True, cwd=CASE)


def breakdown(power="power", report="report.json", *extra):
    return run("breakdown", "--power", power, "--netlist", "netlist.v", "--config", "config.toml",
               "--hold-cells", "hold_cells.txt", "--report", report, *extra)


def power_with(tmp_path, instances):
    folder = tmp_path / "power"
    shutil.copytree(os.path.join(CASE, "power"), folder)
    shutil.copy(os.path.join(CASE, instances), folder / "instances.tsv")
    return str(folder)


def class_figures(output):
    figures = {}
    for line in output.splitlines():
        words = line.rsplit(None, 2)
        if len(words) == 3 and words[1].replace(".", "").isdigit():
            figures[words[0]] = float(words[1])
    return figures


def test_good_table_matches_signoff():
    result = breakdown()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "match: 1.741 mW" in result.stdout
    figures = class_figures(result.stdout)
    assert figures["macros, Liberty"] == 0.101
    assert figures["macros, specification's estimate"] == 1.5
    assert figures["clock tree buffers"] == 0.005
    assert figures["registers, internal (clock pin)"] == 0.002
    assert figures["hold cells"] == 0.003
    assert figures["leakage, all cells"] == 0.129
    assert figures["total"] == 1.741


def test_tables_for_a_run_record():
    markdown = breakdown("power", "report.json", "--markdown")
    rst = breakdown("power", "report.json", "--rst")
    assert markdown.returncode == 0 and rst.returncode == 0
    assert "| class " in markdown.stdout and "---:" in markdown.stdout
    assert rst.stdout.splitlines()[0].startswith("=====")


def test_units_by_prefix_and_neighbours():
    result = breakdown("power", "report.json", "--markdown")
    cells = {}
    for line in result.stdout.splitlines():
        fields = [field.strip() for field in line.strip("|").split("|")]
        if len(fields) == 12:
            cells[fields[0]] = fields[1]
    # The AND gate and the hold cell take the writer's unit from the nets they share with it.
    assert cells["result writer"] == "4"
    assert cells["channel store"] == "2"
    assert cells["input"] == "1"
    assert cells["clock tree"] == "1"


def test_total_that_does_not_match_fails():
    result = breakdown("power", "report_mismatch.json")
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = breakdown(power_with(tmp_path, "instances_unparsed.tsv"))
    assert result.returncode == 1
    assert "line 8: unparsed" in result.stdout


def test_instance_that_cannot_be_classed_fails(tmp_path):
    result = breakdown(power_with(tmp_path, "instances_unclassed.tsv"))
    assert result.returncode == 1
    assert "u_spare.cell" in result.stdout


def test_missing_hold_list_fails():
    result = run("breakdown", "--power", "power", "--netlist", "netlist.v", "--config", "config.toml",
                 "--hold-cells", "no_such_list.txt")
    assert result.returncode == 1
    assert "missing hold cell list" in result.stdout


def test_register_activity():
    result = run("registers", "--power", "power", "--netlist", "netlist.v", "--activity", "activity.tcl")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_core          2                0           1         1" in result.stdout
    assert "u_back.u_writer.valid1  result writer     1           0         0         0.0600" in result.stdout
    assert "u_input.beat            input             1           1         1         0.0000" in result.stdout


def test_unparsed_activity_fails():
    result = run("registers", "--power", "power", "--netlist", "netlist.v", "--activity", "activity_unparsed.tcl")
    assert result.returncode == 1
    assert "line 5: unparsed" in result.stdout


def test_clock_tree_levels():
    result = run("tree", "--power", "power", "--netlist", "netlist.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 BUFx12f" in result.stdout and "1 ICGx1" in result.stdout
