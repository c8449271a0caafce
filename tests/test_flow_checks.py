"""The project's own layout checks pass a good input and fail a bad one."""

import hashlib
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
DBU = 1000


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *args],
                          capture_output=True, text=True)


# Withdrawn memory

def gds_record(kind, data=b""):
    return (len(data) + 4).to_bytes(2, "big") + bytes([kind, 6 if data else 0]) + data


def gds_file(path, reference):
    name = reference.encode()
    name += b"\0" * (len(name) % 2)
    with open(path, "wb") as stream:
        stream.write(gds_record(0x00, b"\x02\x58") + gds_record(0x01, b"\0" * 24) + gds_record(0x02, b"LIB\0")
                     + gds_record(0x05, b"\0" * 24) + gds_record(0x06, b"top\0")
                     + gds_record(0x0A) + gds_record(0x12, name) + gds_record(0x11)
                     + gds_record(0x07) + gds_record(0x04))


def test_withdrawn_memory_in_netlist_fails(tmp_path):
    bad = tmp_path / "bad.v"
    bad.write_text("module top (input clk);\n  fakeram7_256x256 u_mem (.clk(clk));\nendmodule\n")
    good = tmp_path / "good.v"
    good.write_text("module top (input clk);\n  fakeram_256x64 u_mem (.clk(clk));\nendmodule\n")
    result = run("check_withdrawn.py", str(bad))
    assert result.returncode == 1
    assert "FAIL" in result.stdout
    assert run("check_withdrawn.py", str(good)).returncode == 0


def test_withdrawn_memory_in_gds_fails(tmp_path):
    gds_file(tmp_path / "bad.gds", "fakeram7_256x256")
    gds_file(tmp_path / "good.gds", "fakeram_256x64")
    assert run("check_withdrawn.py", str(tmp_path / "bad.gds")).returncode == 1
    assert run("check_withdrawn.py", str(tmp_path / "good.gds")).returncode == 0


# Floorplan and scan targets, on a small layout drawn to the plan

MACROS = {"fakeram_256x64": (16.72, 42.0), "fakeram7_128x64": (16.72, 21.6), "fakeram7_256x32": (8.36, 42.0),
          "fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0), "fakeregfile_32x46": (6.08, 16.8)}
CELLS = {"SDFHx1_ASAP7_75t_R": (1.188, 0.27), "BUFx2_ASAP7_75t_R": (0.324, 0.27), "BUFx2_ASAP7_75t_SL": (0.324, 0.27),
         "HB1xp67_ASAP7_75t_R": (0.216, 0.27), "INVx1_ASAP7_75t_R": (0.162, 0.27),
         "DFFHQNx1_ASAP7_75t_R": (1.08, 0.27), "TIELOx1_ASAP7_75t_R": (0.162, 0.27), "BUFx12f_ASAP7_75t_L": (0.864, 0.27),
         "FILL": (90.0, 2.7)}
# Pins of the cells that the spare flop check follows
CELL_PINS = {"DFFHQNx1_ASAP7_75t_R": [("CLK", "INPUT", "CLOCK"), ("D", "INPUT", "SIGNAL"), ("QN", "OUTPUT", "SIGNAL"),
                                      ("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")],
             "TIELOx1_ASAP7_75t_R": [("L", "OUTPUT", "SIGNAL")],
             "BUFx2_ASAP7_75t_R": [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")],
             "BUFx12f_ASAP7_75t_L": [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]}
WEST = ["s_axis_tvalid", "s_axis_tready"]
EAST = ["chan_req_valid", "chan_rsp_data[0]", "chan_rsp_data[1]"]


def layout(core_width=220.0, core_height=157.0, **changes):
    x0 = y0 = 1.0
    x1, y1 = x0 + core_width, y0 + core_height
    store_x0 = x1 - (4 * 16.72 + 2 * 5 + 1)
    components = []

    def macro(name, master, x, y, orient):
        components.append((name, master, x, y, orient, "FIXED"))

    columns = [store_x0, store_x0 + 21.72, store_x0 + 39.44, store_x0 + 61.16]
    for column, (x, orient) in enumerate(zip(columns, ["FN", "N", "FN", "N"])):
        macro(f"u_back.g_memory[{column}].u_macro", "fakeram_256x64", x, y1 - 42.0, orient)
        macro(f"u_back.g_memory[{column + 4}].u_macro", "fakeram_256x64", x, y1 - 84.1, orient)
    macro("u_back.u_results.u_macro", "fakeram7_128x64", store_x0 - 26.72, y1 - 21.6, "N")
    macro("u_ifft.g_bank[0].u_macro", "fakeram_256x64", 60.0, y1 - 42.0, "FN")
    macro("u_ifft.g_bank[1].u_macro", "fakeram_256x64", 81.72, y1 - 42.0, "N")
    macro("u_regs.u_sine.u_macro", "fakeram7_256x32", x0, y1 - 42.0, "FN")
    macro("u_regs.u_cfg.u_macro", "fakeram7_128x64", x0, y0, "FN")
    macro("u_ifft.u_fb1.u_macro", "fakeregfile_128x64", 40.0, y0, "N")
    macro("u_ifft.u_fb2.u_macro", "fakeregfile_64x64", 60.0, y0, "N")
    macro("u_ifft.u_fb3.u_macro", "fakeregfile_32x46", 80.0, y0, "N")
    # Logic: enough area for the utilization check, and one flop for each chain
    for index in range(60):
        components.append((f"fill_{index}", "FILL", 25.0, 30.0 + 2.7 * (index % 40), "N", "PLACED"))
    flops = []
    for chain in range(9):
        for position in range(2):
            name = f"u_unit.flop[{chain}][{position}]"
            flops.append(name)
            components.append((name, "SDFHx1_ASAP7_75t_R", 100.0 + chain, 60.0 + position, "N", "PLACED"))
    components.append(("scan_en_buffer", "BUFx2_ASAP7_75t_R", 110.0, 2.0, "N", "PLACED"))

    die_x1, die_y1 = x1 + x0, y1 + y0
    pins = {}
    for index, name in enumerate(WEST):
        pins[name] = ("M4", 0.0, die_y1 / 2 + index)
    for index, name in enumerate(EAST):
        pins[name] = ("M4", die_x1, 20.0 + index)
    pins["res_valid"] = ("M5", store_x0 - 20.0, die_y1)
    pins["reg_req"] = ("M5", 25.0, 0.0)
    pins["clk_core"] = ("M5", die_x1 / 2, 0.0)
    pins["scan_en"] = ("M5", die_x1 / 2 + 2, 0.0)
    for chain in range(9):
        pins[f"scan_in[{chain}]"] = ("M5", die_x1 / 2 + 3 + chain, 0.0)
        pins[f"scan_out[{chain}]"] = ("M5", die_x1 / 2 + 13 + chain, 0.0)

    nets = {"scan_en": [("PIN", "scan_en"), ("scan_en_buffer", "A")]}
    report = ["# index, clock, length, first and last flop"]
    for chain in range(9):
        first, last = f"u_unit.flop[{chain}][0]", f"u_unit.flop[{chain}][1]"
        report.append(f"chain {chain} {'clk_reg' if chain == 8 else 'clk_core'} 2 {first} {last}")
        nets[f"scan_in_{chain}"] = [("PIN", f"scan_in[{chain}]"), (first, "SI")]
        nets[f"link_{chain}"] = [(first, "QN"), (last, "SI")]
        nets[f"scan_out_{chain}"] = [(last, "QN"), ("PIN", f"scan_out[{chain}]")]
    for chain in range(9):
        report += ["", f"# chain {chain}, scan_in[{chain}] to scan_out[{chain}]",
                   f"u_unit.flop[{chain}][0]", f"u_unit.flop[{chain}][1]"]

    # Keep-outs over the pin channels
    blockages = {}
    for name, master, x, y, orient, status in components:
        if master in MACROS:
            width, height = MACROS[master]
            if orient == "FN":
                blockages[name] = (x + width, y, min(x + width + 5.0, x1), y + height)
            else:
                blockages[name] = (max(x - 5.0, x0), y, x, y + height)

    for key, value in changes.items():
        if key == "pins":
            pins.update(value)
        elif key == "orient":
            components = [(c[0], c[1], c[2], c[3], value.get(c[0], c[4]), c[5]) for c in components]
        elif key == "nets":
            nets.update(value)
        elif key == "slvt_buffers":
            components += [(f"slvt_{index}", "BUFx2_ASAP7_75t_SL", 120.0, 60.0 + 0.27 * index, "N", "PLACED")
                           for index in range(value)]
        elif key == "cells":
            components += [(name, master, 121.0, 60.0 + 0.27 * index, "N", "PLACED")
                           for index, (name, master) in enumerate(value)]
        elif key == "drop_blockage":
            del blockages[value]

    rows = [f"ROW ROW_{index} asap7sc7p5t {int(x0 * DBU)} {int((y0 + 0.27 * index) * DBU)} N DO {int(core_width / 0.054)} BY 1 STEP 54 0 ;"
            for index in range(int(core_height / 0.27))]
    lines = ["VERSION 5.8 ;", "DESIGN sandbank_srs ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {int(die_x1 * DBU)} {int(die_y1 * DBU)} ) ;", *rows,
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {int(x * DBU)} {int(y * DBU)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins) + 1} ;",
              "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n        + LAYER M9 ( -800 -1000 ) ( 800 1000 )\n        + FIXED ( 5000 50000 ) N ;"]
    for name, (layer, x, y) in pins.items():
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER {layer} ( -10 -10 ) ( 10 10 )\n        + PLACED ( {int(x * DBU)} {int(y * DBU)} ) N ;")
    lines += ["END PINS", f"BLOCKAGES {len(blockages)} ;"]
    for bx0, by0, bx1, by1 in blockages.values():
        lines.append(f"    - PLACEMENT + SOFT RECT ( {int(bx0 * DBU)} {int(by0 * DBU)} ) ( {int(bx1 * DBU)} {int(by1 * DBU)} ) ;")
    lines += ["END BLOCKAGES", f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n", "\n".join(report) + "\n"


def write_platform(folder):
    lef = folder / "lef"
    lef.mkdir(parents=True)
    text = ""
    for name, (width, height) in {**MACROS, **CELLS}.items():
        text += f"MACRO {name}\n  SIZE {width} BY {height} ;\n"
        for pin, direction, use in CELL_PINS.get(name, []):
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {pin}\n"
        text += f"END {name}\n"
    (lef / "cells.lef").write_text(text)


def check(tmp_path, def_text, chain_text, config_text=None):
    write_platform(tmp_path / "platform")
    (tmp_path / "placed.def").write_text(def_text)
    (tmp_path / "chains.txt").write_text(chain_text)
    (tmp_path / "config.mk").write_text(config_text or
                                        "export CORE_UTILIZATION = 53\nexport MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M7\n")
    (tmp_path / "pin_order.txt").write_text("".join(f"west {name}\n" for name in WEST) + "".join(f"east {name}\n" for name in EAST))
    return run("check_floorplan.py", "--def", str(tmp_path / "placed.def"), "--chains", str(tmp_path / "chains.txt"),
               "--config", str(tmp_path / "config.mk"), "--pin-order", str(tmp_path / "pin_order.txt"),
               "--platform", str(tmp_path / "platform"))


def test_floorplan_check_passes_a_layout_to_the_plan(tmp_path):
    result = check(tmp_path, *layout())
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("changes, fault", [
    ({"core_height": 200.0}, "FAIL outline"),
    ({"pins": {"s_axis_tvalid": ("M4", 222.0, 80.0)}}, "FAIL pins"),
    ({"pins": {"chan_rsp_data[0]": ("M4", 222.0, 19.0)}}, "FAIL pins"),
    ({"orient": {"u_back.g_memory[1].u_macro": "FN", "u_back.g_memory[5].u_macro": "FN"}}, "FAIL macros"),
    ({"orient": {"u_ifft.g_bank[0].u_macro": "N"}}, "FAIL macros"),
    ({"drop_blockage": "u_regs.u_sine.u_macro"}, "FAIL macros"),
    ({"slvt_buffers": 10}, "FAIL vt"),
    ({"nets": {"link_3": [("u_unit.flop[3][0]", "QN")], "cut_3": [("PIN", "scan_in[5]"), ("u_unit.flop[3][1]", "SI")]}}, "FAIL chains"),
])
def test_floorplan_check_fails_a_bad_layout(tmp_path, changes, fault):
    result = check(tmp_path, *layout(**changes))
    assert result.returncode == 1
    assert fault in result.stdout


# A chain link through a delay cell and a pair of inverters, as hold repair leaves them
DELAYED_LINK = {
    "cells": [("hold_0", "HB1xp67_ASAP7_75t_R"), ("inverter_0", "INVx1_ASAP7_75t_R"), ("inverter_1", "INVx1_ASAP7_75t_R")],
    "nets": {"link_3": [("u_unit.flop[3][0]", "QN"), ("hold_0", "A")],
             "link_3a": [("hold_0", "Y"), ("inverter_0", "A")],
             "link_3b": [("inverter_0", "Y"), ("inverter_1", "A")],
             "link_3c": [("inverter_1", "Y"), ("u_unit.flop[3][1]", "SI")]},
}


def test_floorplan_check_follows_repair_cells_in_a_chain(tmp_path):
    result = check(tmp_path, *layout(**DELAYED_LINK))
    assert result.returncode == 0, result.stdout + result.stderr


def test_floorplan_check_fails_an_inverted_chain_link(tmp_path):
    changes = {"cells": DELAYED_LINK["cells"][:2],
               "nets": {"link_3": DELAYED_LINK["nets"]["link_3"], "link_3a": DELAYED_LINK["nets"]["link_3a"],
                        "link_3b": [("inverter_0", "Y"), ("u_unit.flop[3][1]", "SI")]}}
    result = check(tmp_path, *layout(**changes))
    assert result.returncode == 1
    assert "FAIL chains: chain 3" in result.stdout


def test_floorplan_check_fails_signals_on_m8(tmp_path):
    config = "export CORE_UTILIZATION = 53\nexport MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M8\n"
    result = check(tmp_path, *layout(), config_text=config)
    assert result.returncode == 1
    assert "FAIL layers" in result.stdout


# A derivative whose settings give the die: its die, area bound and reorder edge are checked.
DERIVATIVE = ("include $(dir $(DESIGN_CONFIG))config.mk\n"
              "override export CORE_UTILIZATION =\n"
              "export DIE_AREA = 0 0 222.0 159.0\nexport DIE_AREA_MAX = {area_max}\n"
              "export START_UTILIZATION = 53\nexport REORDER_EDGE = {edge}\n")


def check_derivative(tmp_path, area_max=36000, edge="north", die="0 0 222.0 159.0"):
    def_text, chain_text = layout()
    check(tmp_path, def_text, chain_text)
    (tmp_path / "compact.mk").write_text(DERIVATIVE.format(area_max=area_max, edge=edge).replace("0 0 222.0 159.0", die))
    return run("check_floorplan.py", "--def", str(tmp_path / "placed.def"), "--chains", str(tmp_path / "chains.txt"),
               "--config", str(tmp_path / "compact.mk"), "--pin-order", str(tmp_path / "pin_order.txt"),
               "--platform", str(tmp_path / "platform"))


def test_floorplan_check_passes_a_derivative_to_its_settings(tmp_path):
    result = check_derivative(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "35298.0 um2" in result.stdout


@pytest.mark.parametrize("changes, fault", [
    ({"area_max": 35000}, "FAIL outline: die area 35298.0 um2 is over 35000"),
    ({"die": "0 0 220.0 159.0"}, "FAIL outline: die"),
    ({"edge": "south"}, "FAIL macros"),
])
def test_floorplan_check_fails_a_derivative_off_its_settings(tmp_path, changes, fault):
    result = check_derivative(tmp_path, **changes)
    assert result.returncode == 1
    assert fault in result.stdout


def test_floorplan_check_finds_a_chain_end_beside_logic(tmp_path):
    changes = {"cells": [("logic_0", "BUFx2_ASAP7_75t_R"), ("out_0", "BUFx2_ASAP7_75t_R")],
               "nets": {"scan_out_3": [("u_unit.flop[3][1]", "QN"), ("logic_0", "A"), ("out_0", "A")],
                        "scan_out_3a": [("out_0", "Y"), ("PIN", "scan_out[3]")]}}
    result = check(tmp_path, *layout(**changes))
    assert result.returncode == 0, result.stdout + result.stderr
    changes["nets"]["scan_out_3a"] = [("out_0", "Y")]
    result = check(tmp_path / "cut", *layout(**changes))
    assert result.returncode == 1
    assert "FAIL chains: chain 3 does not end at scan_out[3]" in result.stdout


# Spare flops: under the spare prefix, D from a tie cell, QN open, the clock on clk_core's tree

def spare_flop(name="spare_0_0_flop_0", clock=None, **nets):
    changes = {"cells": [(name, "DFFHQNx1_ASAP7_75t_R"), ("spare_0_0_tielo", "TIELOx1_ASAP7_75t_R"),
                         ("clock_leaf_buffer", "BUFx12f_ASAP7_75t_L"), ("logic_0", "BUFx2_ASAP7_75t_R")],
               "nets": {"spare_0_0_low": [("spare_0_0_tielo", "L"), (name, "D")],
                        "clk_core": [("PIN", "clk_core"), ("clock_leaf_buffer", "A")],
                        "clock_leaf": [("clock_leaf_buffer", "Y"), (name, "CLK")]}}
    if clock:
        changes["nets"]["clock_leaf"] = [(name, "CLK")]
    changes["nets"].update(nets)
    return changes


def test_floorplan_check_passes_a_spare_flop(tmp_path):
    result = check(tmp_path, *layout(**spare_flop()))
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("changes, fault", [
    (spare_flop(name="u_unit.plain"), "FAIL chains: 1 flops are not scan flops, such as u_unit.plain"),
    (spare_flop(spare_0_0_q=[("spare_0_0_flop_0", "QN"), ("logic_0", "A")]),
     "FAIL chains: spare flop spare_0_0_flop_0: output QN is connected"),
    (spare_flop(spare_0_0_low=[("spare_0_0_tielo", "L")], spare_0_0_d=[("logic_0", "Y"), ("spare_0_0_flop_0", "D")]),
     "FAIL chains: spare flop spare_0_0_flop_0: input D is not tied"),
    (spare_flop(clock="open"), "FAIL chains: spare flop spare_0_0_flop_0: clock pin CLK is not on the clk_core tree"),
])
def test_floorplan_check_fails_a_flop_that_is_no_spare(tmp_path, changes, fault):
    result = check(tmp_path, *layout(**changes))
    assert result.returncode == 1
    assert fault in result.stdout


# Spare cell inventory of a final layout

def spare_layout(path, clusters, used=False):
    """A 60 x 40 um core of rows with a pin channel keep-out, and clusters of a NAND2 and a
    flop tied to a TIELO, one for each (column, row, x, y) given."""
    rows = [f"ROW ROW_{index} asap7sc7p5t 0 {index * 270} N DO 1111 BY 1 STEP 54 0 ;" for index in range(148)]
    components, nets = [], []
    for column, row, x, y in clusters:
        name = f"spare_{column}_{row}"
        for kind, master, offset in (("tielo", "TIELOx1_ASAP7_75t_R", 0), ("nand2_0", "NAND2x1_ASAP7_75t_R", 162),
                                     ("flop_0", "DFFHQNx1_ASAP7_75t_R", 486)):
            components.append(f"    - {name}_{kind} {master} + PLACED ( {int(x * DBU) + offset} {int(y * DBU)} ) N ;")
        nets.append(f"    - {name}_low ( {name}_tielo L ) ( {name}_nand2_0 A ) ( {name}_nand2_0 B ) ( {name}_flop_0 D ) + USE SIGNAL ;")
    clock = " ".join(f"( spare_{column}_{row}_flop_0 CLK )" for column, row, _, _ in clusters)
    nets.append(f"    - clk_core ( PIN clk_core ) {clock} + USE CLOCK ;")
    if used:
        components.append("    - u_logic BUFx2_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;")
        nets.append(f"    - eco_net ( spare_{clusters[0][0]}_{clusters[0][1]}_nand2_0 Y ) ( u_logic A ) + USE SIGNAL ;")
    lines = ["VERSION 5.8 ;", "DESIGN sandbank_srs ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             "DIEAREA ( 0 0 ) ( 60000 40000 ) ;", *rows, f"COMPONENTS {len(components)} ;", *components,
             "END COMPONENTS", "BLOCKAGES 1 ;", "    - PLACEMENT + SOFT RECT ( 55000 0 ) ( 60000 40000 ) ;", "END BLOCKAGES",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


SPARE_GRID = [(column, row, 5.0 + 20.0 * column, 8.0 + 20.0 * row) for column in range(3) for row in range(2)]


def test_spare_inventory_lists_and_passes(tmp_path):
    inventory = tmp_path / "spares.txt"
    result = run("spare_inventory.py", spare_layout(tmp_path / "final.def", SPARE_GRID), "--out", str(inventory),
                 "--min-cells", "12")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare clusters: 6" in result.stdout
    assert f"  {'spare cells':<24}{12:>6}" in result.stdout
    assert f"  {'tie cells':<24}{6:>6}" in result.stdout
    lines = inventory.read_text().splitlines()
    assert lines[2] == "spare_0_0_flop_0\tDFFHQNx1_ASAP7_75t_R\t5.486\t8.000\tN\tfree"
    assert len(lines) == 2 + 18


@pytest.mark.parametrize("clusters, options, used, fault", [
    (SPARE_GRID, ["--min-cells", "13"], False, "FAIL 12 spare cells, under 13"),
    (SPARE_GRID[1:], ["--min-cells", "10"], False, "from the nearest cluster, over 20.0"),
    (SPARE_GRID, ["--min-cells", "12"], True, "FAIL 11 spare cells, under 12"),
    ([], [], False, "FAIL no free spare cells"),
])
def test_spare_inventory_fails(tmp_path, clusters, options, used, fault):
    result = run("spare_inventory.py", spare_layout(tmp_path / "final.def", clusters, used), *options)
    assert result.returncode == 1
    assert fault in result.stdout


# Clock insertion delay

def arrivals(path, corner, registers, memories=()):
    lines = [f"# corner {corner}, clk_core, rising edge: sink, kind, arrival (ps)"]
    lines += [f"u_reg{index}/CLK register {value:.2f}" for index, value in enumerate(registers)]
    lines += [f"u_mem{index}/clk memory {value:.2f}" for index, value in enumerate(memories)]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def test_insertion_over_limit_fails(tmp_path):
    slow = arrivals(tmp_path / "ss.txt", "SS", [251.0, 262.5, 270.0], [258.0])
    fast = arrivals(tmp_path / "ff.txt", "FF", [120.0, 124.0, 131.0], [126.0])
    result = run("check_insertion.py", "--limit", "265", slow, fast)
    assert result.returncode == 1
    assert "FAIL SS: insertion delay 270.0 ps" in result.stdout
    assert "FAIL FF" not in result.stdout
    assert run("check_insertion.py", "--limit", "350", slow, fast).returncode == 0


def test_insertion_unreadable_list_fails(tmp_path):
    empty = tmp_path / "empty.txt"
    empty.write_text("# corner SS, clk_core\n")
    broken = tmp_path / "broken.txt"
    broken.write_text("# corner SS, clk_core\nu_reg0/CLK register\n")
    assert run("check_insertion.py", "--limit", "350", str(empty)).returncode == 1
    assert run("check_insertion.py", "--limit", "350", str(broken)).returncode == 1


# Hand-off views read back against the layout

HANDOFF_DEF = """VERSION 5.8 ;
DESIGN sandbank_srs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211154 151444 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 151444 ) S ;
END PINS
END DESIGN
"""


def handoff_lef(size="211.154 BY 151.444", pins=("clk_core", "res_data[0]"), supply_layer="M9", blocked=7):
    text = f"VERSION 5.8 ;\nMACRO sandbank_srs\n  CLASS BLOCK ;\n  SIZE {size} ;\n"
    for name in pins:
        text += f"  PIN {name}\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT 0 0 1 1 ;\n    END\n  END {name}\n"
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        text += f"  PIN {name}\n    USE {use} ;\n    PORT\n      LAYER {supply_layer} ;\n        RECT 0 0 1 1 ;\n    END\n  END {name}\n"
    text += "  OBS\n" + "".join(f"    LAYER M{layer} ;\n     RECT 0 0 1 1 ;\n" for layer in range(1, blocked + 1)) + "  END\n"
    return text + "END sandbank_srs\nEND LIBRARY\n"


def handoff_lib(bus=True):
    text = 'library (sandbank_srs_SS) {\n  type ("res_data") {\n    bit_width : 1;\n    bit_from : 0;\n    bit_to : 0;\n  }\n'
    text += '  cell ("sandbank_srs") {\n    pg_pin("VDD") {\n    }\n    pg_pin("VSS") {\n    }\n'
    text += '    pin("clk_core") {\n      direction : input;\n    }\n'
    if bus:
        text += '    bus("res_data") {\n      bus_type : res_data;\n      direction : output;\n    }\n'
    return text + "  }\n}\n"


def run_handoff(tmp_path, lef=None, lib_ss=None):
    (tmp_path / "final.def").write_text(HANDOFF_DEF)
    (tmp_path / "block.lef").write_text(lef or handoff_lef())
    (tmp_path / "SS.lib").write_text(lib_ss or handoff_lib())
    (tmp_path / "FF.lib").write_text(handoff_lib())
    return run("check_handoff.py", "--def", str(tmp_path / "final.def"), "--lef", str(tmp_path / "block.lef"),
               "--lib", str(tmp_path / "SS.lib"), "--lib", str(tmp_path / "FF.lib"))


def test_handoff_views_pass(tmp_path):
    result = run_handoff(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("lef, lib_ss, fault", [
    (handoff_lef(pins=("clk_core",)), None, "port res_data[0] is missing from the LEF"),
    (None, handoff_lib(bus=False), "port res_data[0] is missing from"),
    (handoff_lef(size="211.154 BY 151.2"), None, "differs from the die"),
    (handoff_lef(supply_layer="M8"), None, "not on M9 alone"),
    (handoff_lef(blocked=6), None, "LEF leaves M7 unblocked"),
])
def test_handoff_views_fail(tmp_path, lef, lib_ss, fault):
    result = run_handoff(tmp_path, lef, lib_ss)
    assert result.returncode == 1
    assert fault in result.stdout


def test_handoff_slack_comparison(tmp_path):
    layout = tmp_path / "6_final.def"
    layout.write_text(HANDOFF_DEF)
    digest = hashlib.sha256(HANDOFF_DEF.encode()).hexdigest()
    report = tmp_path / "report.json"
    figures = '"figures": {"setup_slack_func_SS_ns": 0.0401, "hold_slack_func_SS_ns": 0.0163}'
    report.write_text('{"inputs": {"build/6_final.def": "%s"}, %s}' % (digest, figures))
    slack = tmp_path / "slack_func_SS.txt"

    def compare():
        return run("compare_slack.py", "--report", str(report), "--def", str(layout), "--tolerance", "2", str(slack))

    slack.write_text("worst slack max 40.12\nworst slack min 16.35\n")
    assert compare().returncode == 0
    slack.write_text("worst slack max 43.12\nworst slack min 16.35\n")
    result = compare()
    assert result.returncode == 1 and "FAIL" in result.stdout
    slack.write_text("worst slack max 40.12\n")
    assert compare().returncode == 1
    slack.write_text("worst slack max 40.12\nworst slack min 16.35\n")
    report.write_text('{"inputs": {"build/6_final.def": "%s"}, %s}' % ("0" * 64, figures))
    result = compare()
    assert result.returncode == 1 and "not the sign-off run" in result.stderr


# Hold cells

def lef_macro(name, pins):
    text = f"MACRO {name}\n"
    for pin, direction, use in pins:
        text += f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {pin}\n"
    return text + f"END {name}\n"


HOLD_LEF = (lef_macro("SDFHx1_ASAP7_75t_R", [("CLK", "INPUT", "CLOCK"), ("D", "INPUT", "SIGNAL"), ("SI", "INPUT", "SIGNAL"),
                                             ("SE", "INPUT", "SIGNAL"), ("QN", "OUTPUT", "SIGNAL")])
            + lef_macro("HB1xp67_ASAP7_75t_R", [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")])
            + lef_macro("BUFx2_ASAP7_75t_R", [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")])
            + lef_macro("TIEHIx1_ASAP7_75t_R", [("H", "OUTPUT", "SIGNAL")]))


def flop(name, clock, data, scan, out):
    return f" SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D({data}), .SI({scan}), .SE(se), .QN({out}));\n"


def hold_netlists(tmp_path, final_cells):
    (tmp_path / "platform" / "lef").mkdir(parents=True)
    (tmp_path / "platform" / "lef" / "cells.lef").write_text(HOLD_LEF)
    head = "module top (clk, se, d, q);\n input clk;\n input se;\n input d;\n output q;\n"
    synth = head + flop("a", "clk", "d", "d", "qa") + flop("b", "clk", "qa", "qa", "qb") + " BUFx2_ASAP7_75t_R out (.A(qb), .Y(q));\nendmodule\n"
    (tmp_path / "synth.v").write_text(synth)
    (tmp_path / "final.v").write_text(head + final_cells + "endmodule\n")
    return [str(tmp_path / "final.v"), "--synth", str(tmp_path / "synth.v"), "--platform", str(tmp_path / "platform")]


HOLD_FINAL = (flop("a", "clk_leaf", "d", "d", "qa") + flop("b", "clk_leaf", "qa", "hop1", "qb")
              + " HB1xp67_ASAP7_75t_R hold_a (.A(qa), .Y(hop0));\n BUFx2_ASAP7_75t_R hold_b (.A(hop0), .Y(hop1));\n"
              + " BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));\n"
              + " HB1xp67_ASAP7_75t_R renamed (.A(qb), .Y(qb_late));\n BUFx2_ASAP7_75t_R out (.A(qb_late), .Y(q));\n")


def test_hold_cells_counted_by_class(tmp_path):
    result = run("hold_cells.py", *hold_netlists(tmp_path, HOLD_FINAL), "--max", "3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan hops                      2" in result.stdout
    assert "output ports                   1" in result.stdout
    assert "total                          3" in result.stdout


def test_hold_cells_over_the_bound_fail(tmp_path):
    result = run("hold_cells.py", *hold_netlists(tmp_path, HOLD_FINAL), "--max", "2")
    assert result.returncode == 1
    assert "FAIL 3 hold cells, over 2" in result.stdout


def test_hold_cells_class_bound(tmp_path):
    netlists = hold_netlists(tmp_path, HOLD_FINAL)
    result = run("hold_cells.py", *netlists, "--max", "3", "--class-max", "scan hops=1")
    assert result.returncode == 1
    assert "FAIL 2 hold cells on scan hops, over 1" in result.stdout
    result = run("hold_cells.py", *netlists, "--class-max", "scan hops=2")
    assert result.returncode == 0, result.stdout
    result = run("hold_cells.py", *netlists, "--class-max", "scans=2")
    assert result.returncode == 1
    assert "names no class" in result.stdout


def test_hold_cells_fail_on_a_pin_without_direction(tmp_path):
    result = run("hold_cells.py", *hold_netlists(tmp_path, HOLD_FINAL + " HB1xp67_ASAP7_75t_R odd (.B(qa), .Y(x));\n"))
    assert result.returncode == 1
    assert "FAIL pins with no direction" in result.stdout


# Spare buffers, input tied and output open (written out empty or left out), are no hold cells.
HOLD_SPARES = (" TIEHIx1_ASAP7_75t_R spare_0_0_tiehi (.H(spare_0_0_high));\n"
               " BUFx2_ASAP7_75t_R spare_0_0_buf_0 (.A(spare_0_0_high));\n"
               " BUFx2_ASAP7_75t_R spare_0_0_buf_1 (.A(spare_0_0_high), .Y());\n"
               " TIEHIx1_ASAP7_75t_R spare_0_1_tiehi (.H(spare_0_1_high));\n"
               " BUFx2_ASAP7_75t_R spare_0_1_buf_0 (.A(spare_0_1_high), .Y());\n")


def test_hold_cells_leave_spare_buffers_out(tmp_path):
    result = run("hold_cells.py", *hold_netlists(tmp_path, HOLD_FINAL + HOLD_SPARES), "--max", "3")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan hops                      2" in result.stdout
    assert "output ports                   1" in result.stdout
    assert "total                          3" in result.stdout


# Engine count and synthesis by unit

def engine_netlist(path, engines, flops_per_engine=2, extra=0):
    text = "module top (clk, d);\n input clk;\n input d;\n"
    for engine in range(engines):
        for bit in range(flops_per_engine):
            text += (f" DFFHQNx1_ASAP7_75t_R \\u_back.g_engine[{engine}].u_engine.peak_re[{bit}]$_DFF_P_  "
                     f"(.CLK(clk), .D(d), .QN());\n")
        text += f" INVx1_ASAP7_75t_R \\u_back.g_engine[{engine}].u_engine._1_  (.A(d), .Y());\n"
    for cell in range(extra):
        text += f" INVx1_ASAP7_75t_R \\u_back.u_sched._{cell}_  (.A(d), .Y());\n"
    path.write_text(text + "endmodule\n")
    return str(path)


def test_engine_count_passes_six_and_fails_four(tmp_path):
    six = engine_netlist(tmp_path / "six.v", 6)
    four = engine_netlist(tmp_path / "four.v", 4)
    result = run("engine_count.py", six, "--engines", "6")
    assert result.returncode == 0, result.stdout
    assert "pass 6 window engines" in result.stdout
    result = run("engine_count.py", four, "--engines", "6")
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "[0, 1, 2, 3]" in result.stdout


def test_engine_count_fails_an_engine_without_flops(tmp_path):
    netlist = engine_netlist(tmp_path / "six.v", 6, flops_per_engine=0)
    result = run("engine_count.py", netlist, "--engines", "6")
    assert result.returncode == 1
    assert "has no flop" in result.stdout


def test_unit_compare_bounds(tmp_path):
    before = engine_netlist(tmp_path / "four.v", 4)
    after = engine_netlist(tmp_path / "six.v", 6, extra=3)
    result = run("unit_compare.py", before, after, "--cells-added", "9", "--flops-added", "4", "4")
    assert result.returncode == 2
    result = run("unit_compare.py", before, after, "--cells-added", "9", "9", "--flops-added", "4", "4")
    assert result.returncode == 0, result.stdout
    assert "u_back.g_engine[5]" in result.stdout and "u_back.u_sched" in result.stdout
    result = run("unit_compare.py", before, before, "--cells-added", "9", "9", "--flops-added", "4", "4")
    assert result.returncode == 1
    assert "FAIL 0 cells added, expected 9 to 9" in result.stdout
    assert "FAIL 0 flops added, expected 4 to 4" in result.stdout


def test_hold_cells_by_unit(tmp_path):
    result = run("hold_cells.py", *hold_netlists(tmp_path, HOLD_FINAL), "--by-unit")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "unit of the first load" in result.stdout
    rows = [line.split() for line in result.stdout.splitlines()]
    assert ["scan", "hops", "(top)", "2"] in rows
    assert ["output", "ports", "(top)", "1"] in rows
