"""The tap route measure reads a small hand-placed layout and fails on bad ones."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "tap_route.py")
CASE = os.path.join(ROOT, "tests", "cases", "tap_route")
GOOD = os.path.join(CASE, "good.def")
LEF = os.path.join(CASE, "cells.lef")
SMALL = ["--width", "1", "--engines", "1"]

DONE_RE_D = r"( u_back.g_engine\[0\].u_engine.done_re\[0\]$_DFF_P_ D )"
DONE_IM = r"    - u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22500 44900 ) FS ;" + "\n"


def run(def_path, *args, lef=LEF):
    return subprocess.run([sys.executable, SCRIPT, str(def_path), "--lef", str(lef), *args],
                          capture_output=True, text=True)


def good_text():
    with open(GOOD) as stream:
        return stream.read()


def test_tap_route_of_the_small_layout():
    result = run(GOOD, *SMALL, "--max", "45")
    assert result.returncode == 0, result.stdout
    assert "tap route mean 41.67 um, max 55.00 um" in result.stdout
    assert "pass tap route 41.67 um, at most 45 um" in result.stdout


def test_tap_route_over_the_bound_fails():
    result = run(GOOD, *SMALL, "--max", "40")
    assert result.returncode == 1
    assert "FAIL tap route 41.67 um, over 40 um" in result.stdout


def renamed(text):
    return text.replace("u_ifft.u_reorder.", "u_ifft.u_readout.").replace("u_back.", "u_tail.")


def missing_register(text):
    return text.replace(DONE_IM, "").replace("COMPONENTS 22 ;", "COMPONENTS 21 ;").replace(
        r" ( u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ D )", "")


def rewired_engine(text):
    text = text.replace(" " + DONE_RE_D, "")
    return text.replace(r"( u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ D ) + USE SIGNAL",
                        r"( u_back.g_engine\[0\].u_engine.done_im\[0\]$_DFF_P_ D ) " + DONE_RE_D + " + USE SIGNAL")


def swapped_read_pins(text):
    text = text.replace(r"u_ram.u_macro rd_out[0] ) ( read_select_re B )", r"u_ram.u_macro rd_out[x] ) ( read_select_re B )")
    text = text.replace(r"u_ram.u_macro rd_out[20] ) ( read_select_im B )", r"u_ram.u_macro rd_out[0] ) ( read_select_im B )")
    return text.replace(r"u_ram.u_macro rd_out[x] ) ( read_select_re B )", r"u_ram.u_macro rd_out[20] ) ( read_select_re B )")


def unplaced_register(text):
    return text.replace(r"fan_re\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10500 44900 ) N", r"fan_re\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R")


@pytest.mark.parametrize("change, fault", [
    (renamed, "none of the reorder memories or tap registers found"),
    (missing_register, r"missing tap register u_back.g_engine[0].u_engine.done_im[0]"),
    (rewired_engine, "does not reach u_back.g_engine[0].u_engine.done_re[0]"),
    (swapped_read_pins, "g_bank[1].u_ram.u_macro pin rd_out[0] does not reach"),
    (unplaced_register, "u_back.u_power.fan_re[0]$_DFF_P_ is not placed"),
])
def test_tap_route_fails_a_bad_layout(tmp_path, change, fault):
    bad = tmp_path / "bad.def"
    bad.write_text(change(good_text()))
    result = run(bad, *SMALL)
    assert result.returncode == 1
    assert "FAIL" in result.stdout and fault in result.stdout, result.stdout


def test_tap_route_fails_on_the_engine_count():
    result = run(GOOD, "--width", "1")
    assert result.returncode == 1
    assert "FAIL 1 window engines found, 4 expected" in result.stdout


def test_tap_route_fails_on_the_full_width():
    result = run(GOOD, "--engines", "1")
    assert result.returncode == 1
    assert "FAIL missing tap register" in result.stdout


def test_tap_route_fails_without_a_cell_view(tmp_path):
    lef = tmp_path / "cells.lef"
    with open(LEF) as stream:
        text = stream.read()
    start = text.index("MACRO INVx1_ASAP7_75t_R")
    end = text.index("END INVx1_ASAP7_75t_R") + len("END INVx1_ASAP7_75t_R\n")
    lef.write_text(text[:start] + text[end:])
    result = run(GOOD, *SMALL, lef=lef)
    assert result.returncode == 1
    assert "FAIL no LEF view of INVx1_ASAP7_75t_R" in result.stdout


def test_tap_route_fails_without_the_layout(tmp_path):
    result = run(tmp_path / "absent.def", *SMALL)
    assert result.returncode == 1
    assert "FAIL missing DEF" in result.stdout
