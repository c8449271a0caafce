#!/usr/bin/env python3
"""Writes the result writer's miter and the Yosys commands that bring its registers out."""

import argparse
from pathlib import Path

N_ENGINES = 4

# inputs shared by both copies; the read data of the results memory is one of them
INPUTS = [
    ("", "rst"), ("", "scan_en"), ("", "desc_load"), ("", "desc_load_tag"), ("[46:0]", "desc_in"),
    ("[N_ENGINES-1:0]", "done_valid"), ("[N_ENGINES-1:0]", "done_tag"),
    ("[N_ENGINES*4-1:0]", "done_index"), ("[N_ENGINES*36-1:0]", "done_signal"),
    ("[N_ENGINES*36-1:0]", "done_noise"), ("[N_ENGINES*6-1:0]", "done_count"),
    ("[N_ENGINES*30-1:0]", "done_peak"), ("[N_ENGINES*6-1:0]", "done_offset"),
    ("[N_ENGINES*20-1:0]", "done_re"), ("[N_ENGINES*20-1:0]", "done_im"),
    ("[11:0]", "lost"), ("", "lost_tag"), ("", "send_req"), ("[5:0]", "send_user"),
    ("[63:0]", "results_rdata"),
]

OUTPUTS = [
    ("[N_ENGINES-1:0]", "take"), ("", "inflight_dec"), ("", "inflight_dec_slot"), ("", "send_gnt"),
    ("[63:0]", "send_data"), ("", "chan_write"), ("[8:0]", "chan_entry"), ("[1:0]", "chan_column"),
    ("[63:0]", "chan_data"), ("", "chan_last"), ("", "results_clk"), ("", "results_ce"),
    ("", "results_we"), ("[6:0]", "results_addr"), ("[63:0]", "results_wdata"),
]

# results memory pins, cut out of each copy
MEMORY_PINS = [
    ("clk", "results_clk"), ("ce_in", "results_ce"), ("we_in", "results_we"),
    ("addr_in", "results_addr"), ("wd_in", "results_wdata"), ("rd_out", "results_rdata"),
]

# Registers compared inside the writer, with the condition under which the two copies
# must hold the same value. They strengthen the induction and are proved like the outputs.
CONTROL = [(1, "current"), (4, "picked"), (N_ENGINES, "rotate"), (9, "reserved")] \
    + [(N_ENGINES, f"engine{stage}") for stage in range(1, 5)] \
    + [(1, f"valid{stage}") for stage in range(1, 9)] \
    + [(1, "chan_write"), (1, "inflight_dec")]

STAGES = {
    "valid1": [(1, "tag1"), (1, "retire1"), (1, "slot1"), (6, "user1"), (4, "index1"), (1, "lost1"),
               (1, "first1"), (1, "last1"), (3, "seg1"), (3, "ant1"), (8, "occupied_m1_1"), (6, "lsig1")],
    "valid2": [(1, "tag2"), (1, "retire2"), (1, "slot2"), (6, "user2"), (4, "index2"), (1, "lost2"),
               (1, "first2"), (1, "last2"), (3, "seg2"), (3, "ant2"), (6, "lsig2"), (9, "peak_log2"),
               (9, "phase2")],
    "valid3": [(1, "tag3"), (1, "retire3"), (1, "slot3"), (6, "user3"), (4, "index3"), (1, "lost3"),
               (1, "first3"), (1, "last3"), (3, "seg3"), (3, "ant3"), (6, "lsig3"), (9, "peak_log3"),
               (16, "cosine3"), (16, "sine3"), (64, "word0_3")],
    "valid3 || before_valid4": [(20, "factor_re"), (20, "factor_im"), (16, "coef_for_re"),
                                (16, "coef_for_im")],
    "valid4": [(1, "tag4"), (1, "retire4"), (1, "slot4"), (6, "user4"), (4, "index4"), (1, "lost4"),
               (1, "first4"), (1, "last4"), (3, "seg4"), (3, "ant4"), (6, "lsig4"), (9, "peak_log4"),
               (64, "word0_4"), (55, "word1_4")],
    "valid5": [(1, "retire5"), (1, "slot5"), (6, "user5"), (4, "index5"), (1, "last5"), (3, "seg5"),
               (3, "ant5"), (6, "lsig5"), (16, "coef_re5"), (64, "word0_5"), (64, "word1_5")],
    "valid6": [(1, "retire6"), (1, "slot6"), (6, "user6"), (4, "index6"), (1, "last6"), (3, "seg6"),
               (3, "ant6"), (32, "coef6"), (64, "word1_6"), (10, "signal_log6"), (10, "noise_log6"),
               (8, "count_log6"), (13, "reference6"), (6, "kpk6"), (7, "t6")],
    "valid7": [(1, "retire7"), (1, "slot7"), (6, "user7"), (4, "index7"), (1, "last7"), (3, "seg7"),
               (3, "ant7"), (32, "coef7"), (12, "difference7"), (10, "signal_log7"), (6, "kpk7"),
               (7, "t7"), (55, "word1_7"), (1, "lostf7"), (1, "nonoise7")],
    "valid8": [(1, "retire8"), (1, "slot8"), (6, "user8"), (4, "index8"), (1, "last8"), (3, "seg8"),
               (3, "ant8"), (32, "coef8"), (64, "result8")],
}

# registers under the generate blocks, in the clock gates and in arrays, renamed before
# they are exposed, with their conditions
RENAMED = [(12, f"lost_mask[{tag}]", f"lost_mask{tag}", None) for tag in range(2)] \
    + [(33, f"g_desc[{tag}].desc_q", f"desc_q{tag}", None) for tag in range(2)] \
    + [(1, f"g_desc[{tag}].u_gate.u_icg.enable_latched", f"desc_gate{tag}", None) for tag in range(2)] \
    + [(1, "u_memory_gate.u_icg.enable_latched", "memory_gate", None)] \
    + [(1, f"g_hold[{index}].u_gate.u_icg.enable_latched", f"hold_gate{index}", None) for index in range(12)] \
    + [(32, f"g_hold[{index}].hold_q", f"hold_q{index}", f"!PARTNER || written[{index}]") for index in range(12)] \
    + [(29, f"products[{index}]", f"products{index}", "before_valid4 || before_valid5") for index in range(4)]

# Products, cut in the patched copy and fed from the unpatched copy whenever their
# operands agree. Each is a function of these operands and of shared inputs alone, so
# this is exact, and it spares the solver from proving two multipliers equal.
PRODUCTS = [
    (29, "re_high", ["factor_re", "coef_for_re"]), (29, "re_low", ["factor_re", "coef_for_re"]),
    (29, "im_high", ["factor_im", "coef_for_im"]), (29, "im_low", ["factor_im", "coef_for_im"]),
    (9, "phase1", ["occupied_m1_1", "engine1"]), (13, "reference5", ["lsig5", "word0_5"]),
    (27, "scaled7", ["difference7"]),
]

MODULES = {"before": "srs_back_writer_ref", "after": "srs_back_writer"}


def width(bits):
    return "" if bits == 1 else f"[{bits - 1}:0]"


def probes():
    """Every register brought out of a copy, as (width, name)."""
    names = list(CONTROL)
    for fields in STAGES.values():
        names += fields
    names += [(bits, new) for bits, _, new, _ in RENAMED]
    return [(bits, name) for bits, name in names if name not in ("chan_write", "inflight_dec")]


def yosys_commands():
    lines = []
    for module in MODULES.values():
        lines.append(f"cd {module}")
        for pin, port in MEMORY_PINS:
            lines.append(f"rename u_results.u_macro_{pin} {port}")
        for _, old, new, _ in RENAMED:
            lines.append(f"rename {old} {new}")
        for _, name in probes():
            lines.append(f"expose w:{name}")
        for _, name, _ in PRODUCTS:
            lines.append(f"expose {'-cut -sep _ ' if module == MODULES['after'] else ''}w:{name}")
        lines.append("cd")
    return "\n".join(lines) + "\n"


def instance(copy):
    ports = [f"    .{name} ({name})" for _, name in INPUTS] + [f"    .clk (clk)"]
    ports += [f"    .{name} ({copy}_{name})" for _, name in OUTPUTS]
    ports += [f"    .{name} ({copy}_{name})" for _, name in probes()]
    ports += [f"    .{name} ({copy}_{name})" for _, name, _ in PRODUCTS]
    if copy == "after":
        ports += [f"    .{name}_i ({copy}_{name}_in)" for _, name, _ in PRODUCTS]
    return f"  {MODULES[copy]} u_{copy} (\n" + ",\n".join(ports) + "\n  );\n"


def declarations(copy):
    wires = [(w, n) for w, n in OUTPUTS] + [(width(bits), name) for bits, name in probes()]
    wires += [(width(bits), name) for bits, name, _ in PRODUCTS]
    if copy == "after":
        wires += [(width(bits), f"{name}_in") for bits, name, _ in PRODUCTS]
    return "".join(f"  wire {w + ' ' if w else ''}{copy}_{name};\n" for w, name in wires)


def compare(name, guard=None):
    text = f"before_{name} == after_{name}"
    return f"      assert ({text});\n" if guard is None else f"      if ({guard}) assert ({text});\n"


def miter(header):
    ports = ",\n".join(f"  input {w + ' ' if w else ''}{n}" for w, n in INPUTS)
    out = [header]
    out.append("module writer_miter #(\n  parameter N_ENGINES = 4,\n  parameter RESET_CYCLES = 2,\n"
               "  parameter STRICT = 0,\n  parameter PARTNER = 1,\n  parameter INTERNAL = 1\n) (\n" + ports + "\n);\n\n")
    out.append("""  // one clock edge each solver step, so that the clock gates' latches are modelled
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // reset from the first edge on
  reg [3:0] cycle = 4'd0;

  always @(posedge clk) begin
    if (cycle != 4'd15) cycle <= cycle + 4'd1;
  end

  always @* begin
    if (cycle < RESET_CYCLES) assume (rst);
  end

""")
    out.append("  // the two copies\n")
    out.append(declarations("before") + "\n" + declarations("after") + "\n")
    out.append(instance("before") + "\n" + instance("after") + "\n")
    for _, name, operands in PRODUCTS:
        agree = " && ".join(f"before_{operand} == after_{operand}" for operand in operands)
        out.append(f"  assign after_{name}_in = {agree} ? before_{name} : after_{name};\n")
    out.append("\n")
    out.append("""  // Partner words of even antennas written by a job since the last reset or scan shift.
  // Reset and scan shift load the hold registers from coef8, which holds power-up or stale
  // values while stage 8 is idle, and these differ between the copies until a job writes.
  reg [11:0] written;
  reg        partner_written;
  integer    index;

  always @(posedge clk) begin
    for (index = 0; index < 12; index = index + 1) begin
      written[index] <= !rst && ((before_valid8 && !before_ant8[0] && before_index8 == index)
                                 || (written[index] && !scan_en));
    end
    partner_written <= before_index8 < 12 && written[before_index8];
  end

  wire partner_checked = !PARTNER || partner_written;

  // outputs after the reset
  wire checked = cycle >= RESET_CYCLES;

  always @* begin
    if (checked) begin
""")
    for name in ["take", "inflight_dec", "send_gnt", "send_data", "chan_write",
                 "results_clk", "results_ce", "results_we", "results_addr"]:
        out.append(compare(name))
    out.append(compare("results_wdata", "before_results_we"))
    out.append(compare("inflight_dec_slot", "STRICT || before_inflight_dec"))
    for name in ["chan_entry", "chan_column", "chan_last", "chan_data[63:32]"]:
        out.append(compare(name, "STRICT || before_chan_write"))
    out.append(compare("chan_data[31:0]", "STRICT || (before_chan_write && partner_checked)"))
    out.append("    end\n  end\n\n  // registers inside the copies\n  always @* begin\n    if (checked && INTERNAL) begin\n")
    for _, name in CONTROL:
        if name not in ("chan_write", "inflight_dec"):
            out.append(compare(name))
    for _, _, name, guard in RENAMED:
        out.append(compare(name, guard))
    for guard, fields in STAGES.items():
        for _, name in fields:
            out.append(compare(name, f"before_{guard}"))
    out.append("    end\n  end\n\nendmodule\n")
    return "".join(out)


HEADER = """// Generated by formal/writer_miter.py.
// Result writer before and after the stage-enable patch, side by side. Both copies share
// every input and the read data of the results memory, whose macro is cut out of each so
// that its pins can be compared. STRICT compares the channel pair and the retired slot in
// every cycle, PARTNER leaves the partner half of chan_data out until a job has written it,
// and INTERNAL adds the registers inside the copies that make the induction close.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder for writer_miter.sv and probes.ys")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "writer_miter.sv").write_text(miter(HEADER))
    (args.out / "probes.ys").write_text(yosys_commands())


if __name__ == "__main__":
    main()
