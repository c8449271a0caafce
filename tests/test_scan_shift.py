"""The scan shift run passes stitched chains and fails a cut, shortened or gated one."""

import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "scan_shift.sh")

# Small stand-in for the top: the real port list, nine short chains
LENGTHS = [5, 6, 5, 6, 5, 6, 5, 6, 4]
PORTS = """
  input clk_core, input clk_reg, input rst_core_n, input rst_reg_n,
  input s_axis_tvalid, output s_axis_tready, input [31:0] s_axis_tdata, input [15:0] s_axis_tuser,
  input s_axis_tlast, input chan_req_valid, output chan_req_ready, input [8:0] chan_req_addr,
  output chan_rsp_valid, output [255:0] chan_rsp_data, output res_valid, input res_ready,
  output [63:0] res_data, input reg_req, output reg_ack, input reg_write, input [11:0] reg_addr,
  input [31:0] reg_wdata, output [31:0] reg_rdata, input scan_en, input [8:0] scan_in,
  output [8:0] scan_out"""
VTS = ["R", "L", "SL"]


def flop_name(chain, position):
    return f"u_chain_{chain}.flop_{position}"


def small_netlist():
    lines = [f"module sandbank_srs ({PORTS});", "  wire gated_clock;", "  wire scan_en_low;"]

    # Chain 0 runs on a gated clock whose functional enable stays low.
    lines.append("  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clock));")
    lines.append("  INVx1_ASAP7_75t_R u_scan_en_inverter (.A(scan_en), .Y(scan_en_low));")
    for chain, length in enumerate(LENGTHS):
        clock = "gated_clock" if chain == 0 else ("clk_reg" if chain == 8 else "clk_core")
        lines.append(f"  wire c{chain}_in;")
        lines.append(f"  BUFx2_ASAP7_75t_L u_in_{chain} (.A(scan_in[{chain}]), .Y(c{chain}_in));")
        previous = f"c{chain}_in"
        for position in range(length):
            name = flop_name(chain, position)
            output = f"c{chain}_{position}"
            lines.append(f"  wire {output};")

            # Chain 8 starts with a reset synchroniser's flop behind a scan multiplexer.
            if chain == 8 and position == 0:
                lines.append(f"  wire c8_mux;")
                lines.append(f"  AO22x1_ASAP7_75t_R \\{name}_scan_mux  (.A1(scan_en), .A2({previous}), "
                             f".B1(scan_en_low), .B2(1'b1), .Y(c8_mux));")
                lines.append(f"  DFFASRHQNx1_ASAP7_75t_R \\{name}  (.CLK({clock}), .D(c8_mux), "
                             f".RESETN(rst_reg_n), .SETN(1'b1), .QN({output}));")
            else:
                cell = f"SDFHx1_ASAP7_75t_{VTS[position % 3]}"
                lines.append(f"  {cell} \\{name}  (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                             f".SI({previous}), .QN({output}));")
            previous = output
        lines.append(f"  BUFx2_ASAP7_75t_R u_out_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def small_report(lengths=LENGTHS):
    lines = ["# index, clock, length, first and last flop"]
    for chain, length in enumerate(lengths):
        clock = "clk_reg" if chain == 8 else "clk_core"
        lines.append(f"chain {chain} {clock} {length} {flop_name(chain, 0)} {flop_name(chain, LENGTHS[chain] - 1)}")
    for chain, length in enumerate(lengths):
        lines.append("")
        lines.append(f"# chain {chain}, scan_in[{chain}] to scan_out[{chain}]")
        lines.extend(flop_name(chain, position) for position in range(length))
    return "\n".join(lines) + "\n"


def shift(tmp_path, netlist, report):
    netlist_path = tmp_path / "netlist.v"
    netlist_path.write_text(netlist)
    report_path = tmp_path / "chains.txt"
    report_path.write_text(report)
    environment = dict(os.environ, SCAN_SHIFT_WORK=str(tmp_path / "work"))
    result = subprocess.run([SCRIPT, str(netlist_path), str(report_path)], capture_output=True,
                            text=True, env=environment, timeout=600)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"scan chain (\d+) \(.*\): (PASS|FAIL)(.*)", line)
        if match:
            verdicts[int(match.group(1))] = (match.group(2), match.group(3))
    return result, verdicts


def test_stitched_chains_pass(tmp_path):
    result, verdicts = shift(tmp_path, small_netlist(), small_report())
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(verdicts) == list(range(9))
    assert all(verdict == "PASS" for verdict, _ in verdicts.values())
    assert "scan shift: PASS" in result.stdout


def test_cut_scan_input_fails(tmp_path):
    netlist = small_netlist()
    cut = netlist.replace(".SI(c3_2)", ".SI(1'b0)")
    assert cut != netlist
    result, verdicts = shift(tmp_path, cut, small_report())
    assert result.returncode != 0
    assert verdicts[3][0] == "FAIL" and "does not shift" in verdicts[3][1]
    assert all(verdicts[chain][0] == "PASS" for chain in range(9) if chain != 3)
    assert "scan shift: FAIL" in result.stdout


def test_bypassed_flop_fails(tmp_path):
    netlist = small_netlist()
    bypassed = netlist.replace(".SI(c5_3)", ".SI(c5_2)")
    assert bypassed != netlist
    result, verdicts = shift(tmp_path, bypassed, small_report())
    assert result.returncode != 0
    assert verdicts[5] == ("FAIL", ", shifts through 5 flops inverted")


def test_closed_clock_gate_fails(tmp_path):
    netlist = small_netlist()
    closed = netlist.replace(".SE(scan_en), .GCLK", ".SE(1'b0), .GCLK")
    assert closed != netlist
    result, verdicts = shift(tmp_path, closed, small_report())
    assert result.returncode != 0
    assert verdicts[0][0] == "FAIL" and "does not shift" in verdicts[0][1]


def test_wrong_report_length_fails(tmp_path):
    lengths = list(LENGTHS)
    lengths[8] += 1
    result, verdicts = shift(tmp_path, small_netlist(), small_report(lengths))
    assert result.returncode != 0
    assert verdicts[8] == ("FAIL", ", shifts through 4 flops not inverted")


def test_incomplete_report_fails(tmp_path):
    report = small_report().split("\n# chain 8,")[0]
    result, verdicts = shift(tmp_path, small_netlist(), report)
    assert result.returncode != 0
    assert verdicts == {}
    assert "chain report unreadable" in result.stdout


# The placed netlist, with chain 3 cut at the scan input of its middle flop
@pytest.mark.skipif(not os.environ.get("SCAN_SHIFT_NETLIST"), reason="SCAN_SHIFT_NETLIST not set (make scan-shift sets it)")
def test_placed_netlist_with_cut_chain_fails(tmp_path):
    netlist = open(os.environ["SCAN_SHIFT_NETLIST"]).read()
    report = open(os.environ["SCAN_SHIFT_REPORT"]).read()
    members = report.split("# chain 3,")[1].split("\n\n")[0].splitlines()[1:]
    instance = "\\" + members[len(members) // 2].replace("\\", "") + " "
    start = netlist.index(instance)
    end = netlist.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end])
    assert count == 1
    cut = netlist[:start] + cell + netlist[end:]
    result, verdicts = shift(tmp_path, cut, report)
    assert result.returncode != 0
    assert verdicts[3][0] == "FAIL" and "does not shift" in verdicts[3][1]
    assert all(verdicts[chain][0] == "PASS" for chain in range(9) if chain != 3)
