#!/usr/bin/env python3
# Four-state reset simulation

import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESET_CYCLES = 16
IDLE_CYCLES = 400
CONTROL_PORT = re.compile(r"(^|_)(valid|ready)$")
PORT = re.compile(r"\b(input|output)\s+(?:wire|reg|logic)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)")


def fail(message):
    print(f"reset: {message}")
    print("reset: FAIL")
    sys.exit(1)


def top_ports(files, top):
    for name in files:
        text = (ROOT / name).read_text()
        text = re.sub(r"//.*", "", text)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
        if not match:
            continue
        header = match.group(1)
        if "#(" in header:
            header = header[header.index(")") + 1:]
        return [(direction, width or "", port) for direction, width, port in PORT.findall(header)]
    return []


def macro_models(design_json):
    config = ROOT / "signoff" / f"{json.loads(design_json.read_text())['top']}.toml"
    if not config.exists():
        return []
    models = []
    for macro in tomllib.loads(config.read_text()).get("macro", []):
        models += macro.get("model", [])
    return models


def write_bench(path, top, ports, clocks, resets):
    slowest = max(clock["period_ns"] for clock in clocks)
    release = RESET_CYCLES * slowest
    clock_ports = {clock["port"] for clock in clocks}
    reset_ports = {reset["port"]: reset["active"] for reset in resets}
    controls = [port for direction, _, port in ports if direction == "output" and CONTROL_PORT.search(port)]

    lines = ["`timescale 1ns/1ps", "", "module reset_tb;", ""]
    for direction, width, port in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} {width + ' ' if width else ''}{port};")
    lines.append("")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(f"        .{port}({port})" for _, _, port in ports))
    lines.append("    );")
    lines.append("")

    # Start every clock low
    for clock in clocks:
        half = clock["period_ns"] / 2
        lines.append(f"    initial {clock['port']} = 1'b0;")
        lines.append(f"    always #{half} {clock['port']} = ~{clock['port']};")
    lines.append("")

    # Hold inputs idle and assert the resets together, as at power-up
    lines.append("    reg released = 1'b0;")
    lines.append("    initial begin")
    for direction, _, port in ports:
        if direction != "input" or port in clock_ports:
            continue
        if port in reset_ports:
            lines.append(f"        {port} = 1'b{0 if reset_ports[port] == 'low' else 1};")
        else:
            lines.append(f"        {port} = '0;")
    lines.append(f"        #{release};")
    for port, active in reset_ports.items():
        lines.append(f"        {port} = 1'b{1 if active == 'low' else 0};")
    lines.append("        released = 1'b1;")
    lines.append(f'        $display("reset: released after {RESET_CYCLES} cycles of {slowest} ns");')
    lines.append("    end")
    lines.append("")

    # Sample every control output at each falling edge of the first clock
    first_clock = clocks[0]["port"]
    lines.append("    integer cycle = 0;")
    lines.append("    integer unknown = 0;")
    lines.append(f"    integer high [0:{len(controls) - 1}];")
    lines.append(f"    initial for (int i = 0; i < {len(controls)}; i++) high[i] = 0;")
    lines.append(f"    always @(negedge {first_clock}) begin")
    lines.append("        if (released) begin")
    lines.append("            cycle = cycle + 1;")
    for port in controls:
        lines.append(f"            if ($isunknown({port})) begin")
        lines.append("                unknown = unknown + 1;")
        lines.append("                if (unknown <= 20)")
        lines.append(f'                    $display("reset: {port} is %b in cycle %0d after release", {port}, cycle - 1);')
        lines.append("            end")
    for index, port in enumerate(controls):
        lines.append(f"            if ({port} === 1'b1) high[{index}] = high[{index}] + 1;")
    lines.append("            if (cycle % 100 == 0)")
    lines.append('                $display("reset: %0d cycles checked, %0d unknown samples", cycle, unknown);')
    lines.append(f"            if (cycle == {IDLE_CYCLES + 1}) begin")
    for index, port in enumerate(controls):
        lines.append(f'                $display("reset: {port} high in %0d cycles", high[{index}]);')
    lines.append(f'                $display("reset: {len(controls)} control outputs over %0d cycles, %0d unknown samples", cycle, unknown);')
    lines.append('                if (unknown == 0) $display("RESET CHECK PASS");')
    lines.append('                else $display("RESET CHECK FAIL");')
    lines.append("                $finish;")
    lines.append("            end")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return controls


def run_level(design_json, work, sim):
    design = json.loads(design_json.read_text())
    top = design["top"]
    print(f"reset: {top} from {design_json.relative_to(ROOT)}")
    missing = [name for name in design["files"] if not (ROOT / name).exists()]
    if missing:
        fail(f"missing sources: {missing[:5]}")
    ports = top_ports(design["files"], top)
    if not ports:
        fail(f"no port list found for {top}")
    clocks = design.get("clocks") or []
    resets = [design["reset"]] + (design.get("more_resets") or [])
    if not clocks or not design.get("reset"):
        fail(f"{design_json.name} names no clock or reset")

    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_tb.sv"
    controls = write_bench(bench, top, ports, clocks, resets)
    if not controls:
        fail(f"{top} has no valid or ready outputs")
    print(f"reset: {len(controls)} control outputs: {' '.join(controls)}")

    models = [ROOT / "models" / "ICGx1_ASAP7_75t_L.v"] + [ROOT / model for model in macro_models(design_json)]
    sources = [ROOT / name for name in design["files"]] + models + [bench]
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(source) for source in sources) + "\n")

    timescale = (design.get("bench") or {}).get("timescale", "1ns/1ps")
    command = shlex.split(sim) + ["--timescale", timescale, "-f", str(file_list), "--top", "reset_tb", "--seed", "1"]
    print(f"reset: simulating {top}")
    log = work / "sim.log"
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("reset:"):
            print(line)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        fail(f"the simulator exited with {result.returncode} (log {log})")
    if "RESET CHECK PASS" in result.stdout:
        print(f"reset: {top} pass")
        return True
    if "RESET CHECK FAIL" not in result.stdout:
        fail(f"the bench did not finish (log {log})")
    print(f"reset: {top} FAIL")
    return False


def main():
    sim = os.environ.get("SIM_RUN", "")
    if not sim:
        fail("SIM_RUN is not set")
    work = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks")) / "reset"
    product = os.environ.get("PRODUCT", "")
    released = ["design.json", "designs/aqm_slice.json"]
    designs = sys.argv[1:] or (released if not product else [f"designs/aqm_top_{product}.json", f"designs/aqm_slice_{product}.json"])
    passed = 0
    for name in designs:
        path = (ROOT / name) if not Path(name).is_absolute() else Path(name)
        if not path.exists():
            fail(f"missing design description {name}")
        if run_level(path, work / json.loads(path.read_text())["top"], sim):
            passed += 1
    if passed != len(designs):
        fail(f"{len(designs) - passed} of {len(designs)} levels left a control output unknown")
    print(f"reset: PASS ({passed} levels)")


if __name__ == "__main__":
    main()
