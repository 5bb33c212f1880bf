#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# stand-in for the tile's final netlist, only to try the tile harness before that netlist exists
# chains 16 to 19 are short, and between them pass an inverter, a clock gate and the test clock mux
OWN_LENGTHS = {16: 3, 17: 4, 18: 5, 19: 6}


def rtl_ports(path):
    text = Path(path).read_text()
    header = text[text.index(") (") + 3:text.index(");")]
    ports = []
    for direction, span, name in re.findall(r"\b(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", header):
        ports.append((direction, span or "", name))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/nae_tile.sv")
    parser.add_argument("--output", required=True)
    parser.add_argument("--view", required=True, help="chain order view of the own chains")
    arguments = parser.parse_args()

    ports = rtl_ports(arguments.rtl)
    lines = ["// written by tb/scan/synthetic_tile.py", f"module nae_tile ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {span} {name};".replace("  ", " ").replace(" ;", ";") for direction, span, name in ports]
    lines += ["  wire tie_low;", "  wire scan_enable;", "  wire lite_clock;", "  wire lite_clock_functional;",
              "  wire test_mode_n;", "  wire gated_clock;", "  wire gate_enable;"]
    lines.append("  TIELOx1_ASAP7_75t_R tie (.L(tie_low));")
    lines.append("  BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable));")
    lines.append("  DFFHQNx1_ASAP7_75t_R divider (.CLK(clk), .D(lite_phase), .QN(lite_clock_functional));")
    lines.append("  INVx1_ASAP7_75t_R test_mode_invert (.A(scan_mode), .Y(test_mode_n));")
    lines.append("  AO22x1_ASAP7_75t_R clock_mux (.A1(lite_clock_functional), .A2(test_mode_n), .B1(clk), .B2(scan_mode), .Y(lite_clock));")

    # slices on ports 2s and 2s+1
    slice_inputs = {"op_code": 3, "op_set": 8, "op_tag": 18, "op_degree": 3, "op_row": 1, "op_weight": 8,
                    "fill_data": 128, "close_valid": 1, "close_row": 1, "drain_select": 2}
    for index in range(8):
        pins = [".clk(clk)", ".rst_n(rst_n)", ".scan_en(scan_enable)", ".scan_mode(scan_mode)"]
        for pin, width in slice_inputs.items():
            bits = ", ".join(["tie_low"] * width)
            pins.append(f".{pin}({{{bits}}})" if width > 1 else f".{pin}(tie_low)")
        for chain in range(2):
            port = 2 * index + chain
            lines.append(f"  wire slice{index}_in{chain};")
            lines.append(f"  wire slice{index}_out{chain};")
            lines.append(f"  BUFx2_ASAP7_75t_R hold_in{port} (.A(scan_in[{port}]), .Y(slice{index}_in{chain}));")
            lines.append(f"  BUFx2_ASAP7_75t_R output_{port} (.A(slice{index}_out{chain}), .Y(scan_out[{port}]));")
        pins.append(f".scan_in({{slice{index}_in1, slice{index}_in0}})")
        pins.append(f".scan_out({{slice{index}_out1, slice{index}_out0}})")
        pins += [".hit()", ".hit_way()", ".drain_data()"]
        lines.append(f"  nae_slice u_slice{index} ({', '.join(pins)});")

    # own chains
    lines.append("  AND2x2_ASAP7_75t_R gate_and (.A(scan_in[16]), .B(scan_in[17]), .Y(gate_enable));")
    lines.append("  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(gate_enable), .SE(scan_enable), .GCLK(gated_clock));")
    clocks = {16: "clk", 17: "gated_clock", 18: "lite_clock", 19: "clk"}
    view = []
    for port, length in OWN_LENGTHS.items():
        previous = f"scan_in[{port}]"
        for position in range(length):
            name = f"chain{port}_{position}"
            view.append(f"{port} {position + 1} {name}")
            lines.append(f"  wire {name}_q;")
            if port == 19 and position == 2:
                lines.append(f"  wire {name}_si;")
                lines.append(f"  INVx1_ASAP7_75t_R {name}_invert (.A({previous}), .Y({name}_si));")
                previous = f"{name}_si"
            lines.append(f"  SDFHx1_ASAP7_75t_R {name} (.CLK({clocks[port]}), .D({name}_q), .SE(scan_enable), .SI({previous}), .QN({name}_q));")
            previous = f"{name}_q"
        lines.append(f"  BUFx2_ASAP7_75t_R output_{port} (.A({previous}), .Y(scan_out[{port}]));")

    # outputs that the stand-in does not drive are tied low
    for direction, span, name in ports:
        if direction == "output" and name != "scan_out":
            width = int(span[1:].split(":")[0]) + 1 if span else 1
            lines.append(f"  assign {name} = {width}'b0;")
    lines.append("endmodule")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    Path(arguments.view).write_text("\n".join(view) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
