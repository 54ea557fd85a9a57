"""Writes the small power-only sign-off runs that make power-report-check reads."""

import hashlib
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUN_NS = {"workload": 11486.0, "idle": 11488.0}

# the window that each case prints, as the bench prints it at 1.0 GHz
WINDOWS = {
    "workload": {"traffic_start_ns": 8741.5, "traffic_end_ns": 11156.5, "traffic_window_cycles": 2415,
                 "traffic_descriptors": 4800, "traffic_first_take_ns": 8741.5, "traffic_last_beat_ns": 11156.5},
    "idle": {"traffic_start_ns": 8741.5, "traffic_end_ns": 11156.5, "traffic_window_cycles": 2415,
             "traffic_descriptors": 0},
}
LOCKED_MW = {"hes_lane": 2.0, "hes_policy": 3.2}

LANE_NETLIST = """module hes_lane (clk,
    rst_n,
    scan_en);
 input clk;
 input rst_n;
 input scan_en;

 wire clknet_0_clk;
 wire template_clock;
 wire template_enable;
 wire beat_clock;
 wire beat_enable;
 wire q0;
 wire q1;
 wire spare_g00_lo;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx8DC_ASAP7_75t_R \\u_template.u_gate.u_cell  (.ENA(template_enable),
    .GCLK(template_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 fakeram_256x128 \\u_template.u_macro  (.we_in(q1),
    .ce_in(template_enable),
    .clk(template_clock),
    .addr_in({q0,
    q1}));
 ICGx1_ASAP7_75t_R \\u_output.u_beat_gate.u_cell  (.ENA(beat_enable),
    .GCLK(beat_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \\u_output.beat[0]$_DFF_P_  (.CLK(beat_clock),
    .D(rst_n),
    .QN(q0),
    .SE(scan_en),
    .SI(q1));
 SDFHx1_ASAP7_75t_R \\u_output.valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(rst_n));
 AND2x2_ASAP7_75t_R _101_ (.A(q0),
    .B(q1),
    .Y(template_enable));
 BUFx2_ASAP7_75t_R _102_ (.A(q1),
    .Y(beat_enable));
 ICGx1_ASAP7_75t_R spare_g00_icg_17 (.ENA(spare_g00_lo),
    .SE(spare_g00_lo),
    .CLK(spare_g00_lo));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
"""

POLICY_NETLIST = """module hes_policy (clk,
    scan_en);
 input clk;
 input scan_en;

 wire clknet_0_clk;
 wire bank_clock;
 wire bank_enable;
 wire grant;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx8DC_ASAP7_75t_R \\u_bank.u_gate.u_cell  (.ENA(bank_enable),
    .GCLK(bank_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 fakeram_256x64 \\u_bank.u_sram.u_macro  (.ce_in(bank_enable),
    .clk(bank_clock));
 fakeram_256x128 \\u_pair.u_sram.u_macro  (.ce_in(grant),
    .clk(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \\u_arbiter.grant$_DFF_P_  (.CLK(clknet_0_clk),
    .D(bank_enable),
    .QN(grant),
    .SE(scan_en),
    .SI(grant));
 NAND2x1_ASAP7_75t_R _201_ (.A(grant),
    .B(scan_en),
    .Y(bank_enable));
endmodule
"""

TOP_NETLIST = """module guayas_hes (clk,
    scan_en);
 input clk;
 input scan_en;

 wire clknet_0_clk;
 wire slot_clock;
 wire slot_enable;
 wire slot;

 BUFx8_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 hes_lane u_lane0 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_lane u_lane1 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_lane u_lane2 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_lane u_lane3 (.clk(clknet_0_clk),
    .scan_en(scan_en));
 hes_policy u_policy (.clk(clknet_0_clk),
    .scan_en(scan_en));
 ICGx1_ASAP7_75t_R \\u_intake.u_gate.u_cell  (.ENA(slot_enable),
    .GCLK(slot_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \\u_intake.slot$_DFF_P_  (.CLK(slot_clock),
    .D(slot_enable),
    .QN(slot),
    .SE(scan_en),
    .SI(slot));
 AND2x2_ASAP7_75t_R _301_ (.A(slot),
    .B(scan_en),
    .Y(slot_enable));
endmodule
"""

# clock session: registers, clock cells, clocks
LANE_CLOCKS = ["GROUP sequential u_output.beat[0]$_DFF_P_", "GROUP sequential u_output.valid$_DFF_P_",
               "GROUP clock clkbuf_0_clk", "GROUP clock u_template.u_gate.u_cell",
               "GROUP clock u_output.u_beat_gate.u_cell", "CLOCK clk 1e-09 2"]
POLICY_CLOCKS = ["GROUP sequential u_arbiter.grant$_DFF_P_", "GROUP clock clkbuf_0_clk",
                 "GROUP clock u_bank.u_gate.u_cell", "CLOCK clk 1e-09 1"]
TOP_CLOCKS = ["GROUP sequential u_intake.slot$_DFF_P_", "GROUP clock clkbuf_0_clk",
              "GROUP clock u_intake.u_gate.u_cell", "CLOCK clk 1e-09 1"]

# instance, cell, and internal, switching and leakage power in W at the workload and at idle
LANE_POWER = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", (1e-4, 2e-4, 1e-6), (1e-4, 2e-4, 1e-6)),
    ("u_template.u_gate.u_cell", "ICGx8DC_ASAP7_75t_R", (5e-5, 3e-5, 1e-6), (3e-5, 0.0, 1e-6)),
    ("u_template.u_macro", "fakeram_256x128", (1.3e-3, 2e-5, 1.29e-4), (0.0, 0.0, 1.29e-4)),
    ("u_output.u_beat_gate.u_cell", "ICGx1_ASAP7_75t_R", (1e-5, 1e-5, 1e-6), (1e-5, 0.0, 1e-6)),
    ("u_output.beat[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", (2e-5, 1e-5, 1e-6), (0.0, 0.0, 1e-6)),
    ("u_output.valid$_DFF_P_", "SDFHx1_ASAP7_75t_R", (4e-5, 1e-5, 1e-6), (4e-5, 0.0, 1e-6)),
    ("_101_", "AND2x2_ASAP7_75t_R", (1e-5, 2e-5, 1e-6), (0.0, 0.0, 1e-6)),
    ("_102_", "BUFx2_ASAP7_75t_R", (1e-5, 1e-5, 1e-6), (0.0, 0.0, 1e-6)),
    ("spare_g00_icg_17", "ICGx1_ASAP7_75t_R", (0.0, 0.0, 1e-6), (0.0, 0.0, 1e-6)),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)),
]
POLICY_POWER = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", (2e-4, 3e-4, 2e-6), (2e-4, 3e-4, 2e-6)),
    ("u_bank.u_gate.u_cell", "ICGx8DC_ASAP7_75t_R", (5e-5, 3e-5, 1e-6), (3e-5, 0.0, 1e-6)),
    ("u_bank.u_sram.u_macro", "fakeram_256x64", (1.3e-3, 1e-5, 1.29e-4), (0.0, 0.0, 1.29e-4)),
    ("u_pair.u_sram.u_macro", "fakeram_256x128", (2.7e-3, 2e-5, 1.29e-4), (2.7e-3, 0.0, 1.29e-4)),
    ("u_arbiter.grant$_DFF_P_", "SDFHx1_ASAP7_75t_R", (4e-5, 1e-5, 1e-6), (4e-5, 0.0, 1e-6)),
    ("_201_", "NAND2x1_ASAP7_75t_R", (1e-5, 1e-5, 1e-6), (0.0, 0.0, 1e-6)),
]
TOP_POWER = [
    *((f"u_lane{lane}", "hes_lane", (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)) for lane in range(4)),
    ("u_policy", "hes_policy", (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)),
    ("clkbuf_0_clk", "BUFx8_ASAP7_75t_R", (3e-4, 4e-4, 2e-6), (3e-4, 4e-4, 2e-6)),
    ("u_intake.u_gate.u_cell", "ICGx1_ASAP7_75t_R", (1e-5, 1e-5, 1e-6), (1e-5, 0.0, 1e-6)),
    ("u_intake.slot$_DFF_P_", "SDFHx1_ASAP7_75t_R", (2e-5, 1e-5, 1e-6), (0.0, 0.0, 1e-6)),
    ("_301_", "AND2x2_ASAP7_75t_R", (2e-5, 3e-5, 1e-6), (0.0, 0.0, 1e-6)),
]

# activity of each pin: toggles a second and the share of time high
CLOCK = (2e9, 0.5)


def lane_activity(gated, beat, data):
    return {"clk": CLOCK, "rst_n": (0, 1), "scan_en": (0, 0),
            "clkbuf_0_clk.A": CLOCK, "clkbuf_0_clk.Y": CLOCK,
            "u_template.u_gate.u_cell.CLK": CLOCK, "u_template.u_gate.u_cell.GCLK": (gated, gated / 8e9),
            "u_template.u_gate.u_cell.ENA": (data, 0.25), "u_template.u_gate.u_cell.SE": (0, 0),
            "u_template.u_macro.clk": (gated, gated / 8e9), "u_template.u_macro.ce_in": (data, 0.25),
            "u_template.u_macro.we_in": (data, 0.5),
            "u_output.u_beat_gate.u_cell.CLK": CLOCK, "u_output.u_beat_gate.u_cell.GCLK": (beat, beat / 8e9),
            "u_output.u_beat_gate.u_cell.ENA": (data, 0.1), "u_output.u_beat_gate.u_cell.SE": (0, 0),
            "u_output.beat[0]$_DFF_P_.CLK": (beat, beat / 8e9), "u_output.beat[0]$_DFF_P_.QN": (data, 0.5),
            "u_output.valid$_DFF_P_.CLK": CLOCK, "u_output.valid$_DFF_P_.QN": (data, 0.5),
            "_101_.A": (data, 0.5), "_101_.B": (data, 0.5), "_101_.Y": (data, 0.25),
            "_102_.A": (data, 0.5), "_102_.Y": (data, 0.5),
            "spare_g00_icg_17.GCLK": (0, 0), "spare_g00_icg_17.CLK": (0, 0)}


def policy_activity(gated, data):
    return {"clk": CLOCK, "scan_en": (0, 0),
            "clkbuf_0_clk.A": CLOCK, "clkbuf_0_clk.Y": CLOCK,
            "u_bank.u_gate.u_cell.CLK": CLOCK, "u_bank.u_gate.u_cell.GCLK": (gated, gated / 8e9),
            "u_bank.u_gate.u_cell.ENA": (data, 0.25), "u_bank.u_gate.u_cell.SE": (0, 0),
            "u_bank.u_sram.u_macro.clk": (gated, gated / 8e9), "u_bank.u_sram.u_macro.ce_in": (data, 0.25),
            "u_pair.u_sram.u_macro.clk": CLOCK, "u_pair.u_sram.u_macro.ce_in": (data, 0.5),
            "u_arbiter.grant$_DFF_P_.CLK": CLOCK, "u_arbiter.grant$_DFF_P_.QN": (data, 0.5),
            "_201_.A": (data, 0.5), "_201_.B": (0, 0), "_201_.Y": (data, 0.25)}


def top_activity(gated, data):
    return {"clk": CLOCK, "scan_en": (0, 0),
            "clkbuf_0_clk.A": CLOCK, "clkbuf_0_clk.Y": CLOCK,
            "u_intake.u_gate.u_cell.CLK": CLOCK, "u_intake.u_gate.u_cell.GCLK": (gated, gated / 8e9),
            "u_intake.u_gate.u_cell.ENA": (data, 0.25), "u_intake.u_gate.u_cell.SE": (0, 0),
            "u_intake.slot$_DFF_P_.CLK": (gated, gated / 8e9), "u_intake.slot$_DFF_P_.QN": (data, 0.5),
            "_301_.A": (data, 0.5), "_301_.B": (0, 0), "_301_.Y": (data, 0.25)}


ACTIVITY = {
    "hes_lane": {"workload": lane_activity(1e9, 4e8, 1e8), "idle": lane_activity(0, 0, 0)},
    "hes_policy": {"workload": policy_activity(1e9, 1e8), "idle": policy_activity(0, 0)},
    "guayas_hes": {"workload": top_activity(5e8, 1e8), "idle": top_activity(0, 0)},
}


def instances(rows, load):
    """The table of instances and its total in mW."""
    text = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
    total = 0.0
    for instance, cell, busy, idle in rows:
        powers = busy if load == "workload" else idle
        watts = round(sum(powers), 9)
        total += watts
        text += "\t".join([instance, cell, *map(repr, powers), repr(watts)]) + "\n"
    return text, total * 1e3


def report(power_mw, load, inputs=None, notes=(), window=None):
    """A run's report.json; with a window, the power check counted it, as the sign-off notes."""
    run = "test=workload" if load is None else f"test=workload +test={load}"
    notes = list(notes)
    length = RUN_NS[load or "workload"]
    if window:
        start, end = window["traffic_start_ns"], window["traffic_end_ns"]
        notes.append(f"activity is counted from {start:g} to {end:g} ns of the run's {length:g}")
        length = end - start
    check = {"status": "pass",
             "items": [{"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 40 pins"},
                       {"name": "total", "status": "pass",
                        "text": f"{power_mw:.4g} mW on the run {run}, mode func, corner TT"}],
             "notes": notes}
    data = {"name": "fixture", "verdict": "partial",
            "figures": {"power_mw": power_mw, "workload_ns": length},
            "checks": {"power": check}}
    if inputs:
        data["inputs"] = inputs
    return json.dumps(data, indent=1) + "\n"


def bench_log(load, window):
    """The bench's output in the power check's simulation, with the window's FIGURE lines."""
    lines = [f"test {load}, seed 1, clk period 1.000 ns"]
    lines += [f"FIGURE {name} {value:.3f}" if isinstance(value, float) else f"FIGURE {name} {value}"
              for name, value in (window or {}).items()]
    return "\n".join(lines + ["BENCH PASS", "", "SIGNOFF clock clk 1.000000 11487", ""])


def activity_script(pins):
    lines = []
    for name, (toggles, high) in pins.items():
        quoted = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        lines.append(f'set "::so::activity({quoted})" {{{toggles:g} {high:g}}}')
    return "\n".join(lines) + "\n"


def write(folder, files):
    for name, text in files.items():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def run_files(level, load, netlist, clocks, rows, extra_mw, inputs=None, notes=(), window=None):
    window = WINDOWS[load] if window is None else window
    table, total = instances(rows, load)
    power_mw = round(total + extra_mw, 9)
    return power_mw, {"report.json": report(power_mw, load, inputs, notes, window),
                      "power/instances.tsv": table, "power/unannotated.txt": "",
                      "power/clocks.log": "\n".join(clocks + ["SCRIPT FINISHED"]) + "\n",
                      "activity/activity.tcl": activity_script(ACTIVITY[level][load]),
                      "activity/run.log": bench_log(load, window),
                      "layout/final.v": netlist}


def main():
    good = HERE / "good"

    # partitions
    figures = {}
    for level, netlist, clocks, rows in (("hes_lane", LANE_NETLIST, LANE_CLOCKS, LANE_POWER),
                                         ("hes_policy", POLICY_NETLIST, POLICY_CLOCKS, POLICY_POWER)):
        for load in RUN_NS:
            figures[level, load], files = run_files(level, load, netlist, clocks, rows, LOCKED_MW[level])
            write(good / f"power.{level}.{load}", files)

    # the partitions' own sign-off runs, which the top's runs count them at
    inputs = {}
    for level in LOCKED_MW:
        text = report(figures[level, "workload"], None)
        write(good / level, {"report.json": text})
        inputs[f"build/signoff/{level}/report.json"] = hashlib.sha256(text.encode()).hexdigest()
    partitions_mw = 4 * figures["hes_lane", "workload"] + figures["hes_policy", "workload"]
    notes = [f"each {level} counts with the {figures[level, 'workload']:.4g} mW of its own run" for level in LOCKED_MW]

    # top
    for load in RUN_NS:
        _, files = run_files("guayas_hes", load, TOP_NETLIST, TOP_CLOCKS, TOP_POWER, partitions_mw, inputs, notes)
        write(good / f"power.guayas_hes.{load}", files)

    # The bad run is the lane's idle run with the template gate's output and the macro's
    # clock pin left to the timer, as happens where the netlist names those pins
    # otherwise than the simulation does.
    _, files = run_files("hes_lane", "idle", LANE_NETLIST, LANE_CLOCKS, LANE_POWER, LOCKED_MW["hes_lane"])
    lost = ["u_template.u_gate.u_cell.GCLK", "u_template.u_macro.clk"]
    files["activity/activity.tcl"] = activity_script(
        {pin: rate for pin, rate in ACTIVITY["hes_lane"]["idle"].items() if pin not in lost})
    files["power/unannotated.txt"] = "u_template\\.u_gate\\.u_cell/GCLK\nu_template\\.u_macro/clk\n"
    write(HERE / "bad" / "power.hes_lane.idle", files)

    # The policy's workload run closes its window 6 ns before its last rewrite beat, as a
    # case whose window length is too short for its traffic would.
    short = WINDOWS["workload"] | {"traffic_end_ns": 11150.5, "traffic_window_cycles": 2409}
    _, files = run_files("hes_policy", "workload", POLICY_NETLIST, POLICY_CLOCKS, POLICY_POWER,
                         LOCKED_MW["hes_policy"], window=short)
    write(HERE / "bad" / "power.hes_policy.workload", files)

    # The top's idle run printed no window, and its power check counted the whole run, as
    # with a case or a configuration of release 1.3.
    _, files = run_files("guayas_hes", "idle", TOP_NETLIST, TOP_CLOCKS, TOP_POWER, partitions_mw, inputs, notes,
                         window={})
    write(HERE / "bad" / "power.guayas_hes.idle", files)


if __name__ == "__main__":
    main()
