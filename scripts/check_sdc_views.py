#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "santolina_svr"
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
SRAM_LIB = "fakeram7_256x32.lib"
TIMEOUT = 1200                          # s, one session

# A view holds constraint commands alone, on objects from the queries below.
COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator", "create_clock", "create_generated_clock",
    "group_path", "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_false_path",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_max_delay",
    "set_max_time_borrow", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_min_capacitance",
    "set_operating_conditions", "set_port_fanout_number", "set_resistance", "set_timing_derate",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
QUERIES = {"all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
           "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports"}

SESSION = """\
proc step {name script} {
  puts "STEP $name"
  if {[catch {uplevel #0 $script} message]} {
    puts [expr {[string match Error* $message] ? $message : "Error: $message"}]
    exit 1
  }
}
step liberty {
  foreach lib %(libs)s {
    read_liberty $lib
  }
}
step netlist {
  read_verilog %(netlist)s
  link_design %(design)s
}
step parasitics {
  read_spef %(spef)s
}
step sdc {
  read_sdc %(sdc)s
}
step timing {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
puts "STEP end"
exit 0
"""


def tcl_word(text):
    return "{" + str(text) + "}"


# PLAIN SDC
def statements(text):
    """(line, top-level words, bracketed commands, whether a variable is read) of each command."""
    index, line, length = 0, 1, len(text)
    while index < length:
        while index < length and text[index] in " \t\r\n;":
            line += text[index] == "\n"
            index += 1
        if index >= length:
            break
        if text[index] == "#":
            while index < length and text[index] != "\n":
                index += 1
            continue
        start_line = line
        words, word, queries, variables = [], "", [], False
        braces = brackets = 0
        while index < length:
            char = text[index]
            if char == "\\" and index + 1 < length:
                line += text[index + 1] == "\n"
                word += text[index:index + 2]
                index += 2
                continue
            if char == "\n":
                line += 1
            if braces == 0 and brackets == 0 and char in "\n;":
                index += 1
                break
            if char == "{":
                braces += 1
            elif char == "}":
                braces -= 1
            elif braces == 0 and char == "[":
                brackets += 1
                found = re.match(r"\[\s*([^\s\]]+)", text[index:])
                queries.append(found.group(1) if found else "")
            elif braces == 0 and char == "]":
                brackets -= 1
            elif braces == 0 and char == "$":
                variables = True
            if braces == 0 and brackets == 0 and char in " \t":
                if word:
                    words.append(word)
                word = ""
            else:
                word += char
            index += 1
        if word:
            words.append(word)
        if braces or brackets:
            raise ValueError(f"line {start_line}: braces or brackets not closed")
        yield start_line, words, queries, variables


def plain_faults(path):
    text = path.read_text()
    faults = []
    if re.search(r"\benv\s*\(|\bgetenv\b", text):
        faults.append("reads the environment")
    try:
        for line, words, queries, variables in statements(text):
            if words[0] not in COMMANDS:
                faults.append(f"line {line}: {words[0]} is no SDC constraint command")
            for query in queries:
                if query not in QUERIES:
                    faults.append(f"line {line}: [{query}] is no SDC object query")
            if variables:
                faults.append(f"line {line}: uses a Tcl variable")
    except ValueError as fault:
        faults.append(f"unparsed: {fault}")
    return faults


# SPEED GRADE
# A views folder is of one grade, whose clk period the functional view gives. The clock crossings of
# both modes are bounded to its whole picoseconds.
def grade_faults(views):
    text = (views / f"{DESIGN}_func.sdc").read_text()
    found = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)\s", text, re.M)
    if not found:
        return None, ["func: no create_clock -name clk -period line with a number"]
    period = float(found.group(1))
    faults = []
    for mode in MODES:
        text = (views / f"{DESIGN}_{mode}.sdc").read_text()
        bounds = {(source, target): float(value) for value, source, target in re.findall(
            r"^set_max_delay\s+-ignore_clock_latency\s+([\d.]+)\s+-from\s+\[get_clocks\s+(\w+)\]\s+"
            r"-to\s+\[get_clocks\s+(\w+)\]", text, re.M)}
        for crossing in (("reg_clk", "clk"), ("clk", "reg_clk")):
            if crossing not in bounds:
                faults.append(f"{mode}: no bound from {crossing[0]} to {crossing[1]}")
            elif bounds[crossing] != math.floor(period):
                faults.append(f"{mode}: {crossing[0]} to {crossing[1]} bounded to {bounds[crossing]:g} ps")
    return period, faults


# TIMING SESSION
def liberty_files(kit, process):
    folder = kit / "lib" / "NLDM"
    files = []
    for threshold in ("LVT", "SLVT"):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{threshold}_{process}_nldm_2*.lib*"))
    files.append(folder / SRAM_LIB)
    return files


def start_session(folder, mode, corner, files):
    script = folder / f"{mode}_{corner}.tcl"
    script.write_text(SESSION % {
        "libs": "{" + " ".join(tcl_word(path) for path in files["libs"]) + "}",
        "netlist": tcl_word(files["netlist"]), "design": DESIGN, "spef": tcl_word(files["spef"]),
        "sdc": tcl_word(files["sdc"])})
    log = (folder / f"{mode}_{corner}.log").open("w")
    try:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                   stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    except OSError as fault:
        log.close()
        return None, f"sta does not start: {fault}"
    return (process, log), None


def session_result(session, log_path):
    process, log = session
    try:
        code = process.wait(timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        code = None
    log.close()
    faults, figures, kit_warnings = [], [], 0
    step = "start"
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith("STEP "):
            step = line.split()[1]
        elif re.match(r"\s*(Error|Warning)\b", line):
            if step == "liberty" and line.lstrip().startswith("Warning"):
                kit_warnings += 1
            else:
                faults.append(f"{step}: {line.strip()}")
        elif re.match(r"worst slack (max|min) \S+$", line):
            side, value = line.split()[2:4]
            figures.append(f"worst {'setup' if side == 'max' else 'hold'} slack {value} ps")
    if code is None:
        faults.append(f"no end within {TIMEOUT} s")
    elif step != "end" or code != 0:
        faults.append(f"the session stopped in step {step} with exit code {code}")
    elif len(figures) != 2:
        faults.append("no worst setup and hold slack in the log")
    return faults, figures, kit_warnings


def main():
    parser = argparse.ArgumentParser(description="Reads each SDC view of a routed build in a session of its own "
                                     "with the kit's Liberty files and the view netlist and SPEF, and refuses any "
                                     "error or warning, and any line that is not a plain SDC constraint.")
    parser.add_argument("build", help="build folder with views/")
    parser.add_argument("--views", type=Path, help="folder of the views; default BUILD/views, whose sessions "
                        "run in BUILD/sdc_views (BUILD/sdc_NAME for a folder NAME)")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_KIT", "/opt/orfs/flow/platforms/asap7")))
    args = parser.parse_args()

    views = args.views or Path(args.build) / "views"
    needed = [views / f"{DESIGN}.v"] + [views / f"{DESIGN}_{mode}.sdc" for mode in MODES]
    needed += [views / f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    libs = {corner: liberty_files(args.kit, process) for corner, process in CORNERS.items()}
    needed += [path for files in libs.values() for path in files]
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print("FAIL inputs: missing or empty " + ", ".join(missing))
        return 1

    failed = []
    period, faults = grade_faults(views)
    print(f"{'FAIL' if faults else 'PASS'} speed grade: " + ("; ".join(faults) if faults else
          f"clk period {period:g} ps, the clock crossings of both modes bounded to {math.floor(period)} ps"))
    if faults:
        failed.append("speed grade")
    for mode in MODES:
        faults = plain_faults(views / f"{DESIGN}_{mode}.sdc")
        print(f"{'FAIL' if faults else 'PASS'} {mode} plain SDC: "
              + ("; ".join(faults[:10]) if faults else "constraint commands on object queries alone"))
        if faults:
            failed.append(f"{mode} plain SDC")

    # The four sessions run at once, on one thread each, in a folder of each views folder's own.
    folder = Path(args.build) / f"sdc_{Path(os.path.abspath(views)).name}"
    folder.mkdir(parents=True, exist_ok=True)
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            files = {"libs": [path.resolve() for path in libs[corner]],
                     "netlist": (views / f"{DESIGN}.v").resolve(),
                     "spef": (views / f"{DESIGN}_{corner}.spef").resolve(),
                     "sdc": (views / f"{DESIGN}_{mode}.sdc").resolve()}
            sessions[mode, corner] = start_session(folder, mode, corner, files)
    for (mode, corner), (session, fault) in sessions.items():
        name = f"{mode} {corner} session"
        log_path = folder / f"{mode}_{corner}.log"
        if session is None:
            faults, figures, kit_warnings = [fault], [], 0
        else:
            faults, figures, kit_warnings = session_result(session, log_path)
        if faults:
            print(f"FAIL {name}: " + "; ".join(faults[:10]) + f" (log: {log_path})")
            failed.append(name)
        else:
            print(f"PASS {name}: read without error or warning, {', '.join(figures)}; "
                  f"{kit_warnings} warnings on the kit's Liberty files")

    if failed:
        print(f"SDC views check failed: {', '.join(failed)}")
        return 1
    print("SDC views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
