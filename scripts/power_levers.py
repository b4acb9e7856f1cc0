#!/usr/bin/env python3
# Energies from the kit's Liberty, bank duty and SRAM tables, and each power lever's gain,
# from the register census of the lane run and the chip's workload

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_power import rst_table  # noqa: E402
from liberty_energy import LibertyError, capacitance, pin_energy, read_cell  # noqa: E402
from power_netlist import Design, Library, NetlistError, leaf_drivers  # noqa: E402

VOLTS = 1.2
FREQUENCY = {"sys_clk": 85.0e6, "clk": 85.0e6}
SRAM_STATES = {
    "read": "A_MEN & !A_WEN & A_REN", "write": "A_MEN & A_WEN & !A_REN",
    "idle read strobe": "!A_MEN & !A_WEN & A_REN", "idle write strobe": "!A_MEN & A_WEN & !A_REN",
}

# Banks the plan leaves on their clock, with the reason in the specification
NOT_GATED = [
    (re.compile(r"\.u_\w*sync\w*$|^u_core\.u_clkrst"), "synchroniser or reset synchroniser"),
    (re.compile(r"^u_core\.u_pix_rx$"), "pixel capture"),
    (re.compile(r"^u_core\.u_lnk_tx$", ), "link output flops", ("lnk_d", "lnk_valid")),
    (re.compile(r"^u_core\.u_spi_slave$"), "SPI slave (spi_sclk runs only in transfers)"),
]


class Missing(Exception):
    pass


def load(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no {path}")
    return json.loads(path.read_text())


def instances(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        raise Missing(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path} line {number} is not six fields")
        rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return rows


def excluded(bank):
    for entry in NOT_GATED:
        pattern, reason = entry[0], entry[1]
        names = entry[2] if len(entry) > 2 else None
        if pattern.search(bank["unit"]) and (names is None or bank["variable"] in names):
            return reason
    return None


# Energies

def energies(args):
    cells = {}
    for name in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"):
        cell = read_cell(args.cells, name)
        steady = [energy for when, energy in pin_energy(cell, "CLK", args.slew)
                  if when in ("(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)")]
        if len(steady) != 2:
            raise Missing(f"{name}: no functional clock-pin power with D equal to Q")
        cells[name] = {"clock_pin_pj": sum(steady) / 2, "clock_pin_ff": capacitance(cell, "CLK") * 1e3}
    gate = read_cell(args.cells, "sg13g2_slgcp_1")
    cells["sg13g2_slgcp_1"] = {
        "clock_pin_pj": pin_energy(gate, "CLK", args.slew)[0][1],
        "output_pj": pin_energy(gate, "GCLK", args.slew, args.gate_load, related="CLK")[0][1],
        "clock_pin_ff": capacitance(gate, "CLK") * 1e3,
    }
    srams = {}
    for path in args.srams:
        name = Path(path).name.split("_typ")[0]
        cell = read_cell(path, name)
        states = {when.replace(" ", ""): energy for when, energy in pin_energy(cell, "A_CLK")}
        srams[name] = {state: states[when.replace(" ", "")] for state, when in SRAM_STATES.items()}
    return cells, srams


# Tables

def percent(value):
    return f"{100 * value:.1f}"


def bank_rows(banks, energy, duration_ns):
    rows = []
    for bank in sorted(banks, key=lambda item: -item["stopped_ideal"]):
        extra = bank["bits"] * (bank["open"] - bank["duty"])
        rows.append([f"{bank['unit'] or '(lane)'}", bank["variable"], str(bank["bits"]),
                     bank["gate"].rsplit(".", 1)[-1], percent(bank["open"]), percent(bank["duty"]),
                     f"{bank['stopped_ideal']:.1f}", f"{extra:.1f}",
                     f"{extra * energy * bank['cycles'] / (duration_ns * 1e-9) * 1e-6:.1f}"])
    return rows


BANK_HEADER = ["Unit", "Bank", "Flops", "Gate", "Clocked %", "Duty %", "Stopped ideal",
               "Stopped more", "uW more"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="census of the lane run")
    parser.add_argument("--chip", required=True, help="census of the chip's workload")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell Liberty, typical corner")
    parser.add_argument("--io", required=True, help="the pads' Liberty, typical corner")
    parser.add_argument("--srams", nargs="+", required=True, help="the SRAMs' typical views")
    parser.add_argument("--lane-power", required=True, help="the lane sign-off's power/instances.tsv")
    parser.add_argument("--chip-power", required=True, help="the chip sign-off's power/instances.tsv")
    parser.add_argument("--flat", required=True, help="flat power summary of the chip's workload (JSON)")
    parser.add_argument("--lane-flat", required=True, help="flat power summary of the lane run (JSON)")
    parser.add_argument("--slew", type=float, default=0.1, help="clock slew at the flops, ns")
    parser.add_argument("--gate-load", type=float, default=0.03, help="a gate's output load, pF")
    parser.add_argument("--smallest-bank", type=int, default=8, help="fewest flops worth a gate of their own")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        lane = load(args.lane)
        chip = load(args.chip)
        flat = load(args.flat)
        cells, srams = energies(args)
        lane_rows = instances(args.lane_power)
        chip_rows = instances(args.chip_power)
        design = Design([args.lane_netlist], Library([args.cells, args.io]))
        drivers = leaf_drivers(design, "wic_lane")
    except (Missing, LibertyError, NetlistError, OSError, ValueError) as error:
        print(f"power levers: FAIL {error}", file=sys.stderr)
        return 1

    out = []
    lane_ns = lane["end_ps"] / 1e3
    chip_ns = chip["end_ps"] / 1e3
    lane_cycles = lane["clocks"]["clk:rise"]
    chip_cycles = chip["clocks"]["sys_clk:rise"]
    clock_pin = cells["sg13g2_sdfrbpq_1"]["clock_pin_pj"]
    gate = cells["sg13g2_slgcp_1"]

    # Leaf nets of the lane: each flop's share of its clock net's switching, from the lane
    # sign-off's per-instance power and the pulses that net carried on the lane run
    pulses = defaultdict(float)
    sinks = defaultdict(int)
    bank_of = {}
    for bank in lane["banks"]:
        bank_of[(bank["unit"], bank["variable"])] = bank
    for flop, driver in drivers.items():
        base = re.sub(r"\$_.*", "", flop)
        unit, _, variable = base.rpartition(".")
        variable = re.sub(r"\[\d+\]$", "", variable)
        bank = bank_of.get((unit, variable)) or bank_of.get((unit, base.rpartition(".")[2]))
        if driver is None or bank is None:
            continue
        pulses[driver] += bank["clocked"] / (lane_ns * 1e-9)
        sinks[driver] += 1
    leaf_switching = sum(lane_rows[driver][2] for driver in pulses if driver in lane_rows)
    leaf_internal = sum(lane_rows[driver][1] for driver in pulses if driver in lane_rows)
    sink_pulses = sum(pulses[driver] for driver in pulses if driver in lane_rows)
    leaf_net_pj = leaf_switching / sink_pulses * 1e12
    leaf_buffer_pj = leaf_internal / sink_pulses * 1e12
    stopped_pj = clock_pin + leaf_net_pj
    flop_uw = stopped_pj * 85.0e6 * 1e-6

    # Sign-off's own flops: internal power of free flops of banks that almost never change
    quiet = [(bank["unit"], bank["variable"]) for bank in lane["banks"]
             if bank["gate"] == "free" and bank["duty"] < 0.01]
    quiet_power = [row[1] for name, row in lane_rows.items()
                   if row[0].startswith("sg13g2_sdfrbpq") and
                   (name.rpartition(".")[0], re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*", "", name).rpartition(".")[2]))
                   in quiet]
    quiet_pj = sum(quiet_power) / len(quiet_power) / 85.0e6 * 1e12 if quiet_power else float("nan")

    out.append("Energies\n--------\n")
    rows = [
        ["sg13g2_sdfrbpq_1 clock pin, D equal to Q", f"{clock_pin * 1e3:.2f}", f"{clock_pin * 85e6 * 1e-6:.3f}",
         "Liberty, mean of Q low and high"],
        ["sg13g2_sdfrbpq_2 clock pin, D equal to Q", f"{cells['sg13g2_sdfrbpq_2']['clock_pin_pj'] * 1e3:.2f}",
         f"{cells['sg13g2_sdfrbpq_2']['clock_pin_pj'] * 85e6 * 1e-6:.3f}", "Liberty"],
        ["sign-off, internal power of quiet free lane flops", f"{quiet_pj * 1e3:.2f}",
         f"{quiet_pj * 85e6 * 1e-6:.3f}", f"{len(quiet_power)} flops with duty under 1%"],
        ["leaf clock net, a flop's share", f"{leaf_net_pj * 1e3:.2f}", f"{leaf_net_pj * 85e6 * 1e-6:.3f}",
         f"lane sign-off, {len(pulses)} leaf drivers"],
        ["leaf clock buffer, a flop's share", f"{leaf_buffer_pj * 1e3:.2f}", f"{leaf_buffer_pj * 85e6 * 1e-6:.3f}",
         "not counted in the levers"],
        ["flop stopped (clock pin and leaf net)", f"{stopped_pj * 1e3:.2f}", f"{flop_uw:.3f}", ""],
        ["sg13g2_slgcp_1 clock pin, every cycle", f"{gate['clock_pin_pj'] * 1e3:.2f}",
         f"{gate['clock_pin_pj'] * 85e6 * 1e-6:.3f}", f"plus {gate['clock_pin_ff']:.2f} fF on its clock net"],
        ["sg13g2_slgcp_1 output, a cycle it is open", f"{gate['output_pj'] * 1e3:.2f}",
         f"{gate['output_pj'] * 85e6 * 1e-6:.3f}", f"at {args.gate_load * 1e3:.0f} fF"],
    ]
    gate_fixed_pj = gate["clock_pin_pj"] + gate["clock_pin_ff"] * 1e-3 * VOLTS ** 2
    rows.append(["new gate, fixed cost a cycle", f"{gate_fixed_pj * 1e3:.2f}", f"{gate_fixed_pj * 85e6 * 1e-6:.3f}",
                 "clock pin and its input capacitance"])
    out.append(rst_table(["Energy", "fJ a cycle", "uW at 85 MHz", "Source"], rows))
    rows = []
    for name, states in srams.items():
        rows.append([name] + [f"{states[state]:.4g}" for state in SRAM_STATES])
    out.append("\n" + rst_table(["SRAM (clock pin)", "Read pJ", "Write pJ", "Idle read strobe pJ",
                                 "Idle write strobe pJ"], rows))

    # Bank duty tables
    def duty_tables(title, banks, cycles, duration_ns):
        free = [bank for bank in banks if bank["gate"] == "free"]
        out.append(f"\n{title}\n{'-' * len(title)}\n")
        out.append(rst_table(BANK_HEADER, bank_rows(banks, stopped_pj, duration_ns)))
        total = sum(bank["bits"] for bank in banks)
        stopped_now = sum(bank["stopped_now"] for bank in banks)
        ideal = sum(bank["stopped_ideal"] for bank in banks)
        out.append(f"\n{total} flops in {len(banks)} banks ({len(free)} free banks, "
                   f"{sum(bank['bits'] for bank in free)} flops); the gates stop {stopped_now:.0f} flops in an "
                   f"average cycle, ideal gating {ideal:.0f}.")

    duty_tables("Lane run banks (test=basic)", lane["banks"], lane_cycles, lane_ns)
    top_banks = [bank for bank in chip["banks"] if ".u_lane" not in bank["unit"]]
    for bank in top_banks:
        bank["reason"] = excluded(bank)
    duty_tables("Chip workload, top banks", top_banks, chip_cycles, chip_ns)

    # Lanes in the chip's workload, one column a lane
    lanes = sorted({re.match(r"(u_core\.g_lane\[\d+\]\.u_lane)", bank["unit"]).group(1)
                    for bank in chip["banks"] if ".u_lane" in bank["unit"]})
    by_bank = defaultdict(dict)
    for bank in chip["banks"]:
        match = re.match(r"(u_core\.g_lane\[\d+\]\.u_lane)\.?(.*)", bank["unit"])
        if match:
            by_bank[(match.group(2), bank["variable"])][match.group(1)] = bank
    rows = []
    for bank in sorted(lane["banks"], key=lambda item: -item["stopped_ideal"]):
        entry = by_bank[(bank["unit"], bank["variable"])]
        rows.append([bank["unit"] or "(lane)", bank["variable"], str(bank["bits"]), bank["gate"].rsplit(".", 1)[-1],
                     percent(bank["duty"])] + [percent(entry[name]["duty"]) if name in entry else "-" for name in lanes])
    title = "Lanes in the chip workload, duty %"
    out.append(f"\n{title}\n{'-' * len(title)}\n")
    out.append(rst_table(["Unit", "Bank", "Flops", "Gate", "Lane run"] + [f"lane {name[13]}" for name in lanes], rows))

    # Table gate by event
    def table_gate(probe, label):
        tiles = probe["tiles"]
        events = probe["events"]
        rows = [["gate open (state not IDLE)", "217", f"{events['open'] / tiles:.1f}", "", ""]]
        stopped = 0.0
        for group, banks in (("plane start", "d_significant l_significant mask_n mask_above bit_n"),
                             ("listing", "listed"), ("set hit", "lis_a lis_b")):
            info = probe["groups"][group]
            event_cycles = events[group] + (events["tile start"] if group == "plane start" else 0)
            rows.append([f"{group} ({banks})", str(info["bits"]), f"{event_cycles / tiles:.1f}",
                         f"{info['change_cycles'] / tiles:.1f}",
                         f"{info['bits'] * (events['open'] - event_cycles) / tiles:.0f}"])
            stopped += info["bits"] * (events["open"] - event_cycles)
        rows.append(["any event", "", f"{events['any'] / tiles:.1f}", "", ""])
        out.append(f"\n{label}: {tiles} tiles\n")
        out.append(rst_table(["Event (banks)", "Flops", "Event cycles a tile", "Change cycles a tile",
                              "Flop-cycles stopped a tile"], rows))
        return stopped

    out.append("\nCoder table gate by update event\n--------------------------------")
    table_stopped = table_gate(lane["lanes"][0], "Lane run")
    for probe in chip["lanes"]:
        table_gate(probe, f"Chip workload, {probe['instance']}")

    # SRAM accesses
    out.append("\nSRAM accesses\n-------------\n")
    rows = []
    probe = lane["lanes"][0]
    tiles = probe["tiles"]
    states = lane["srams"]["u_tile.u_macro:A"]["states"]
    reads = states.get("read", 0)
    rows.append(["lane run", "u_tile", f"{reads / tiles:.1f}", f"{states.get('write', 0) / tiles:.1f}",
                 f"{states.get('idle read strobe', 0) / tiles:.1f}",
                 f"{(reads - probe['coder_reads'].get('unused', 0)) / tiles:.1f}"])
    out.append(rst_table(["Run", "SRAM", "Reads a tile", "Writes a tile", "Idle read strobes a tile",
                          "Reads used a tile"], rows))
    phases = probe["phases"]
    out.append("\nTile SRAM accesses a tile on the lane run by phase: " + ", ".join(
        f"{name} {count / tiles:.1f}" for name, count in phases.items()) +
        f"; coder reads whose word the pass uses {probe['coder_reads'].get('used', 0) / tiles:.1f}, "
        f"unused {probe['coder_reads'].get('unused', 0) / tiles:.1f} (LIS visits of nodes 1 to 15 "
        "that code no child).")
    rows = []
    idle_strips = 0
    for name, sram in sorted(chip["srams"].items()):
        counts = sram["states"]
        taken = chip["strip_taken"].get(name, "") if chip["strip_taken"] is not None else ""
        if "2048x64" in sram["cell"]:
            idle_strips += counts.get("idle read strobe", 0)
        rows.append([name.replace("u_core.", "").replace(".u_macro", ""), str(counts.get("read", 0)),
                     str(counts.get("write", 0)), str(counts.get("idle read strobe", 0)),
                     str(counts.get("idle write strobe", 0)), str(counts.get("idle", 0)), str(taken)])
    out.append("\n" + rst_table(["Chip workload SRAM:port", "Reads", "Writes", "Idle read strobes",
                                 "Idle write strobes", "Idle", "Reads a lane takes"], rows))

    # Levers
    levers = []
    # Each bank at its own clock's rate over the run
    def gated_gain(banks, duration_ns, smallest):
        chosen = [bank for bank in banks if bank["bits"] >= smallest and
                  bank["stopped_ideal"] * stopped_pj > gate_fixed_pj + bank["duty"] * gate["output_pj"]]
        stopped = sum(bank["stopped_ideal"] for bank in chosen)
        gain = sum((bank["stopped_ideal"] * stopped_pj - gate_fixed_pj - bank["duty"] * gate["output_pj"]) *
                   bank["cycles"] / (duration_ns * 1e-9) for bank in chosen) * 1e-9
        return chosen, stopped, gain

    lane_free = [bank for bank in lane["banks"] if bank["gate"] == "free"]
    lane_frequency = lane_cycles / (lane_ns * 1e-9)
    worth, stopped, gain = gated_gain(lane_free, lane_ns, args.smallest_bank)
    levers.append([f"Lane free banks of {args.smallest_bank} flops or more, a gate each (lane run)",
                   f"{stopped:.0f} flops a cycle, {len(worth)} gates", gain, 4 * gain])
    bound = gated_gain(lane_free, lane_ns, 1)
    bounds = [f"Every lane free bank whose gate pays for itself: {bound[1]:.0f} flops a cycle, "
              f"{len(bound[0])} gates, {bound[2]:.3f} mW a lane."]
    gain_table = (table_stopped / lane_ns * 1e9 * stopped_pj - 2 * gate_fixed_pj * lane_frequency) * 1e-9
    levers.append(["Coder table gate split by event (a lane)", f"{table_stopped / lane_cycles:.0f} flops a cycle, "
                   "2 more gates", gain_table, 4 * gain_table])
    tile_sram = srams["RM_IHPSG13_1P_64x64_c2_bm_bist"]
    unused = probe["coder_reads"].get("unused", 0)
    gain_reads = unused * (tile_sram["read"] - tile_sram["idle read strobe"]) / (lane_ns * 1e-9) * 1e-9
    levers.append(["Tile SRAM unused coder reads (a lane)", f"{unused / tiles:.1f} reads a tile", gain_reads, 4 * gain_reads])
    top_free = [bank for bank in top_banks if bank["reason"] is None and bank["gate"] == "free"]
    top_worth, top_stopped, gain_top = gated_gain(top_free, chip_ns, args.smallest_bank)
    levers.append([f"Top banks of {args.smallest_bank} flops or more, a gate each (chip workload)",
                   f"{top_stopped:.0f} flops a cycle, {len(top_worth)} gates", gain_top, gain_top])
    bound = gated_gain(top_free, chip_ns, 1)
    bounds.append(f"Every top bank whose gate pays for itself: {bound[1]:.0f} flops a cycle, "
                  f"{len(bound[0])} gates, {bound[2]:.3f} mW.")
    left = defaultdict(int)
    for bank in top_banks:
        if bank["reason"] is not None:
            left[bank["reason"]] += bank["bits"]
    bounds.append("Top banks left on their clock: " + ", ".join(f"{reason} {bits} flops" for reason, bits in sorted(left.items())) + ".")
    strip = srams["RM_IHPSG13_1P_2048x64_c2_bm_bist"]
    gain_strobe = idle_strips * strip["idle read strobe"] / (chip_ns * 1e-9) * 1e-9
    levers.append(["Strip SRAM read enable held low when idle", f"{idle_strips} idle read strobes", gain_strobe,
                   gain_strobe])
    levers.sort(key=lambda row: -row[3])
    # The same flop-cycles stopped at the sign-off's own figure for a quiet free flop
    signoff_scale = (quiet_pj + leaf_net_pj) / stopped_pj
    registers = ("banks", "table gate")
    out.append("\nLevers by expected gain\n-----------------------\n")
    out.append(rst_table(["Lever", "Measured", "mW a copy", "mW counted", "mW counted, sign-off flop figure"],
                         [[name, what, f"{mw:.3f}", f"{counted:.3f}",
                           f"{counted * (signoff_scale if any(word in name for word in registers) else 1):.3f}"]
                          for name, what, mw, counted in levers]))
    out.append(f"\nSum counted: {sum(row[3] for row in levers):.3f} mW of the 4.76 mW needed.\n")
    out.append("\n".join(bounds))

    # Cross-checks against the sign-off's per-instance power
    out.append("\nCross-checks\n------------\n")
    checks = [("lane tile SRAM", "u_tile.u_macro", lane_rows, lane["srams"]["u_tile.u_macro:A"]["states"], lane_ns,
               "RM_IHPSG13_1P_64x64_c2_bm_bist")]
    for key in sorted(chip["srams"]):
        if "u_strip_p" in key:
            instance = key.split(":")[0]
            checks.append((f"strip {instance.split('.')[-2][-4:]}", instance, chip_rows, chip["srams"][key]["states"],
                           chip_ns, "RM_IHPSG13_1P_2048x64_c2_bm_bist"))
    rows = []
    for name, instance, sram_power, count_states, duration_ns, macro in checks:
        if instance not in sram_power:
            print(f"power levers: FAIL no {instance} in the sign-off's instance power", file=sys.stderr)
            return 1
        energy = sum(count_states.get(state, 0) * srams[macro][state] for state in SRAM_STATES)
        estimate = energy / (duration_ns * 1e-9) * 1e-9
        measured = sram_power[instance][4] * 1e3
        rows.append([name, f"{estimate:.3f}", f"{measured:.3f}", f"{estimate / measured * 100:.0f}"])
    out.append(rst_table(["SRAM", "Counts x clock-pin energies mW", "Sign-off mW", "%"], rows))
    out.append("\nThe SRAMs' figures count the clock pin's states alone; the difference to the sign-off "
               "was not traced.")

    parts = flat["parts"]
    flat_lanes = sorted(name for name in parts if name != "top")
    flat_total = flat["total_mw"]
    kinds = ("clock", "registers", "combinational", "SRAM", "pads")
    flat_rows = []
    for name in flat_lanes + ["top"]:
        flat_rows.append([name, *(f"{parts[name].get(kind, 0.0):.3f}" for kind in kinds),
                          f"{sum(parts[name].get(kind, 0.0) for kind in kinds):.3f}"])
    out.append("\nFlat power of the routed chip\n-----------------------------\n")
    out.append(rst_table(["Part", "Clock", "Registers", "Combinational", "SRAM", "Pads", "Total mW"], flat_rows))
    lane_flat = load(args.lane_flat)["parts"]["top"]
    lane_signoff = sum(row[4] for row in lane_rows.values()) * 1e3
    out.append(f"\nFlat total {flat_total:.3f} mW: lanes {sum(sum(parts[name].get(kind, 0.0) for kind in kinds) for name in flat_lanes):.3f} mW, "
               f"top {sum(parts['top'].get(kind, 0.0) for kind in kinds):.3f} mW.")
    out.append("\nThe lane alone on the lane run, by the same analysis: " +
               ", ".join(f"{kind} {lane_flat.get(kind, 0.0):.3f}" for kind in kinds if kind != "pads") +
               f", total {sum(lane_flat.get(kind, 0.0) for kind in kinds):.3f} mW against the sign-off's "
               f"{lane_signoff:.3f} mW.")

    Path(args.json).write_text(json.dumps({
        "energies": {"cells": cells, "srams": srams, "leaf_net_pj": leaf_net_pj, "stopped_pj": stopped_pj,
                     "gate_fixed_pj": gate_fixed_pj},
        "levers": [{"lever": name, "measured": what, "mw": mw, "counted_mw": counted_mw}
                   for name, what, mw, counted_mw in levers],
    }, indent=1) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
